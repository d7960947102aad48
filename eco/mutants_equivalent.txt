reset_32 fast is read only at a live floor stage (cycle 5 with slot_live), and the lane clock runs at the cycle 4 edge of every live slot, so fast is reloaded before its reset value can be read.
enable_33 fast is read only at a live floor stage, and the lane clock runs at the cycle 4 edge of every live slot, so the value seen there is the one loaded at that edge in either version.
stuck1_fill_stage Same function as enable_33 (fast loads at every lane clock edge), equivalent for the same reason.
reset_40 LOOKAHEAD is at least 32, so the first 33 live slots after a reset (or after the enable of an element disabled since) fill, fast is set and the first live floor stage clears run_ticks before a tick can count it.
swap_46_plus run_ticks leaves the module only through run_ticks == 4 and always starts from 0, and -k mod 8 equals 4 exactly when k mod 8 equals 4, so counting down trips at the same tick as counting up.
lane_284_clk The lane clock runs in every cycle of a live slot, and in the other slots floor_stage is low, so the extra edges only reload fast, which the next live slot reloads at cycle 4 before any read.
lane_286_cycle_6 Samples are at least six edges apart, so blank, fast, write_ptr and slot_live hold from cycle 5 to cycle 6 and the lane clock still runs there. The run and release flags change one edge later with the same values, before the next cycle 4 reads release_on.
