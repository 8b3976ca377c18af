# Layout picture of a DEF (LAYOUT_DEF) into PICTURE (PICTURE_WIDTH pixels
# wide), with the registers of each unit in a colour of their own, and
# optionally the nets that match PICTURE_NETS highlighted within the area
# PICTURE_AREA (x1 y1 x2 y2 in um)

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64} {
    read_lef $platform/lef/$lef.lef
}
read_def $::env(LAYOUT_DEF)

# The display settings need the viewer, which runs off screen here.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set group 0
    foreach unit {u_lane_0 u_lane_1 u_lane_2 u_lane_3 u_kernel u_drain u_apb u_ingress} {
        select -type Inst -name $unit.* -highlight $group
        incr group
    }
    if {[info exists ::env(PICTURE_NETS)]} {
        select -type Net -name $::env(PICTURE_NETS) -highlight 7
        gui::set_display_controls "Nets/*" visible true
    }
    gui::fit
    set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
    if {[info exists ::env(PICTURE_AREA)]} {
        save_image -area $::env(PICTURE_AREA) -width $width $::env(PICTURE)
    } else {
        save_image -width $width $::env(PICTURE)
    }
} false
