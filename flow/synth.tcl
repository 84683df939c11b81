# Synthesis of iru_chip, flat, at the slow corner
yosys -import

set top $::env(DESIGN_TOP)
set out $::env(BUILD_DIR)

# Cells, pads and SRAMs as black boxes
# The analog pad has no Liberty view, so the pads' Verilog comes first.
read_verilog -lib $::env(PLATFORM_DIR)/verilog/sg13g2_io.v
foreach lib $::env(SLOW_LIBS) {
  read_liberty -lib -overwrite $lib
}

# RTL from the design's file list
proc design_list {key} {
  return [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\])).get(sys.argv\[2\]) or \[\]))" \
    $::env(DESIGN_JSON) $key]
}
set includes {}
foreach dir [design_list inc] {
  lappend includes -I $dir
}
read_slang --top $top --ignore-assertions -D SYNTHESIS {*}$includes {*}[design_list files]
hierarchy -check -top $top

# Coarse and fine generic synthesis
# ABC's fast pass inside synth turns the decoder's and encoder's prefix trees into ripple chains, so the
# generic step keeps them as written and the one ABC run below maps for delay.
synth -top $top -flatten -noabc -run :fine
synth -top $top -noabc -run fine:check
opt -purge

# Readable flop names: one wire a bit, each flop named after its output
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops and latches to the kit's cells
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(CELL_LIB) {*}$dont_use
opt

setundef -zero

# Logic mapping for delay, with ABC's buffers taken out at the floorplan
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc -script $::env(FLOW_DIR)/abc.script -liberty $::env(CELL_LIB) {*}$dont_use \
  -constr $out/abc.constr -D $::env(ABC_PERIOD_PS)

splitnets
opt_clean -purge

# Constants from tie cells, one for each use
hilomap -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

# Reports and netlist
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat -liberty $::env(CELL_LIB)
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
