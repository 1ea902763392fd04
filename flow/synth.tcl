# ============================================================================
# synth.tcl  Whole-design synthesis for LFE5U-85F
# ============================================================================

yosys -import

# ---- Read -------------------------------------------------------------------
set files {}
set list [open rtl/filelist.f]
foreach line [split [read $list] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line ne ""} { lappend files $line }
}
close $list
# The vendor cell library is read as blackboxes so that slang sees the
# primitive ports and parameters.
set cells_bb [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --top l1vtx_top -I rtl -I rtl/io -I rtl/cdc --empty-blackboxes $cells_bb {*}$files

# ---- Map --------------------------------------------------------------------
synth_ecp5 -top l1vtx_top -nowidelut -run :map_ffs
opt_clean

# ---- Synchronous clears -----------------------------------------------------
# nextpnr needs every flip-flop of a logic tile on one clock and one set/reset
# net, so a synchronous clear on the LSR that drives only a few flip-flops
# splits the tiles into small groups. Clears of eight or more flip-flops go to
# the LSR, where they fill whole tiles and free a LUT input each, and the rest
# stay in the LUTs.
set dir $::env(FULL_DIR)
select {t:$_SDFF*}
write_rtlil -selected $dir/clears.il
select -clear
exec python3 scripts/mark_clears.py $dir/clears.il $dir/clears.sel --min-group 8 >@ stdout
select -read $dir/clears.sel
setattr -set lsr_clear 1
select -clear
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_DLATCH_?_} x a:lsr_clear %n
dfflegalize -cell {$_DFF_?_} 01 -cell {$_DFF_?P?_} r -cell {$_SDFF_?P?_} r -cell {$_DFFE_??_} 01 -cell {$_DFFE_?P??_} r -cell {$_SDFFE_?P??_} r -cell {$_DLATCH_?_} x
opt_merge
techmap -D NO_LUT -map +/lattice/cells_map_trellis.v
opt_expr -undriven -mux_undef
simplemap
lattice_gsr
attrmvcp -copy -attr syn_useioff
opt_clean
synth_ecp5 -top l1vtx_top -nowidelut -run map_luts: -json $dir/l1vtx.json

# ---- Report -----------------------------------------------------------------
tee -o $::env(FULL_DIR)/utilization.txt stat
