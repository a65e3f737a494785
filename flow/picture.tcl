foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set name $::env(FLOW_PICTURE_NAME)

save_image -width 480 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Misc/Detailed view} true} \
  $::env(FLOW_PICTURES)/$name.png

save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $::env(FLOW_PICTURES)/$name-rudy.png
