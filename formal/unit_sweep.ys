read_slang -f rtl.f --top dru_back --keep-hierarchy --ignore-timing --ignore-assertions
hierarchy -top dru_back

# keep the backward sweep and the run tables, cut the other back units
blackbox dru_fwd_sweep$* dru_line_buffer$* dru_output$* dru_schedule$*
hierarchy -top dru_back
proc
flatten
delete t:$scopeinfo
expose -evert dru_back/u_fwd_sweep dru_back/u_line_buffer dru_back/u_output dru_back/u_schedule
select -assert-none t:dru_*

# Every part select of the RTL stays inside its vector for every value of
# its index, so a shift that fills with zeros reads the same bits. This keeps
# undefined constants out of the proof.
chtype -set $shift t:$shiftx

# memories as registers, gated clocks as load enables, one clock
memory -nomap
memory_map
opt_clean
formalff -declockgate
opt_expr -mux_undef
opt_clean
select -assert-none t:$dlatch* t:$sr t:$adff* t:$aldff* t:$dffsr* t:$sdff* t:$mem*
select -assert-none t:$dff t:$dffe %u %x:+[CLK] t:$dff t:$dffe %u %d w:clk %d
formalff -clk2ff -ff2anyinit
opt_clean
check -assert
