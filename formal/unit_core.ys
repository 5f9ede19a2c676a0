read_slang -f rtl.f --top dru --keep-hierarchy --ignore-timing --ignore-assertions
hierarchy -top dru

# cut the reset pipelines, the pclk and tck domains and the macros
blackbox dru_reset_sync$* dru_clock_mux$* dru_apb_regs$* dru_cdc_handshake$* dru_tap$* dru_sram_*
hierarchy -top dru
proc
flatten
delete t:$scopeinfo
expose -evert dru/u_reset_sync_core dru/u_pclk_mux dru/u_reset_sync_apb dru/u_apb_regs dru/u_cdc_config dru/u_cdc_status dru/u_tap dru/u_sram_*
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
