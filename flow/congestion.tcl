source flow/load.tcl

# global route on a scratch copy, for the congestion picture only
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)

save_image -resolution 2.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(IMAGE)
