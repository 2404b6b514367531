# Bad case of the clock tree check: the write clock's buffer chain is cut, so
# that the register file's write clock has no arrival
source [file dirname [info script]]/late_write_clock.sdc
set_disable_timing [get_cells write_delay_12]
