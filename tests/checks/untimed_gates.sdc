# Bad case of the gating timing check: every clock gate enable cut
source constraints/req_engine_func.sdc
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
