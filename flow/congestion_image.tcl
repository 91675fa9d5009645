# congestion map of a placed DEF: a global route with the flow's layers and
# the heat map of its congestion, macros drawn as blocked

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

set_thread_count $::env(IMAGE_THREADS)
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)

save_image -resolution 0.2 \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} \
    $::env(CONGESTION_IMAGE)
