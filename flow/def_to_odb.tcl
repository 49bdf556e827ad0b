# a DEF read into a database of its own
source flow/read_def.tcl
# DEF holds no supply connection rules: those of the grid stage (flow/pdn.tcl), for
# the fill and the new cells
add_global_connection -net VPWR -pin_pattern {^(VPWR|VPB|vccd1)$} -power
add_global_connection -net VGND -pin_pattern {^(VGND|VNB|vssd1)$} -ground
global_connect

# the route guides go with the layout, so that the next round's incremental global
# route keeps them for the nets whose cells it resizes without rerouting them; read
# from DEF alone, those nets had no guides and were left unrouted (runs/eco-6.rst)
read_guides $::env(GUIDE_INPUT)
write_db $::env(DEF_OUTPUT)
