set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram7_128x64.lef
read_def $::env(DEF)

# PLACEMENT
# Cells, macros and pins only; the supply straps would hide the placement.
save_image -resolution $::env(RESOLUTION) -display_option {Layers/* false} $::env(PLACEMENT_IMAGE)

# CONGESTION
# The router's estimate from pin boxes (RUDY), over the same view.
save_image -resolution $::env(RESOLUTION) -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_IMAGE)
