# Top settings after placement

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 20
set sram_master fakeram_256x64
set sram_clock_pin clk
set sram_gate_pattern ICG*
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_row_buffer BUFx12_ASAP7_75t_L
set sram_root_buffer BUFx16f_ASAP7_75t_L
set sram_pad_buffer BUFx2_ASAP7_75t_L
# estimated delay of a clock wire, in ps/um, to choose the SRAM tree's source
set sram_wire_delay 0.2
# the farthest that the SRAM tree's source net, the event memory's branch
# of the register tree or its parent, may lie from the small tree's root, in um
set sram_source_distance 240
# the SRAM pins' allowed lead on the registers' mean arrival, in ps
set sram_pad_tolerance 8
set sram_pad_rounds 16

# repair after the tree
# Flat timing across both levels reads hold a few ps worse than each level alone
set setup_margin 0
set hold_margin 6
set hold_buffer_percent 40
# Tracks of global-route overflow, over the adjusted capacity, left to the detailed router
set groute_overflow_allowed 4

# routing
set global_route_adjustment 0.2

# finishing
set filler_cells {FILLER_ASAP7_75t_L FILLER_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL}
