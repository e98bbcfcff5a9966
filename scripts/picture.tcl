# A picture of the placed or routed design. Environment: PICTURE_DEF, PICTURE_PNG, and
# PICTURE_ROUTES=1 to show the signal and clock wires.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach ram {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} { read_lef $platform/lef/$ram.lef }
read_def $::env(PICTURE_DEF)

# Cells, macros and pins, with the wires of M2 to M7 when routed; the supply straps would hide them
set options {}
set routes [expr {[info exists ::env(PICTURE_ROUTES)] && $::env(PICTURE_ROUTES)}]
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    set shown [expr {$routes && $layer in {M2 M3 M4 M5 M6 M7}}]
    lappend options -display_option [list "Layers/$layer" [expr {$shown ? "true" : "false"}]]
}
if {$routes} {
    lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
    lappend options -display_option {{Instances/Physical/Fill cell} false}
}
save_image -resolution 0.2 {*}$options $::env(PICTURE_PNG)
