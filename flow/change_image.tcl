# picture of a metal-only change from a DEF that holds its nets alone

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)

save_image -area $::env(CHANGE_AREA) -resolution 0.004 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $::env(LAYOUT_IMAGE)
