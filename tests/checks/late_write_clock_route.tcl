# Routing of the clock tree check's bad case, so that it can be extracted

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def [file dirname [info script]]/late_write_clock.def

source $platform/openRoad/make_tracks.tcl
place_macro -macro_name u_ram -location {40 10} -orientation R0
set_routing_layers -signal M2-M7
global_route
detailed_route

write_def $::env(LATE_CLOCK_OUT)
