# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x28.lef
read_def $::env(FLOW_DIR)/final.def

# Draw the routed block at the README's width
save_image -width 640 $::env(PICTURE)
