# settings read after flow/config.mk that let signals onto a supply layer
export MAX_ROUTING_LAYER = M8
