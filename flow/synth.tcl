# Flat synthesis of frla with clock gates inferred from register enables

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis
synth -flatten -run :fine {*}$::env(SYNTH_ARGS)

# Memories must have become macros by now, never flops
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$::env(SYNTH_ARGS)
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Clock gates
# Registers that share an enable get one ICG. SE is tied low here and is moved
# onto scan_en after the floorplan, together with the scan flops.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt_clean

# Flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Logic mapping in LVT only. SLVT stays in the libraries for timing repair.
log_cmd abc {*}$abc_args -dont_use *_ASAP7_75t_SL
splitnets
opt_clean -purge

# Ties and pass-through buffers
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args

proc count_cells { patterns } {
  set count 0
  foreach pattern $patterns {
    set text [tee -q -s result.string select -count $pattern]
    regexp {(\d+) objects} $text match number
    incr count $number
  }
  return $count
}

set total [count_cells "t:*_ASAP7_75t_* t:fakeram*"]
set flops [count_cells "t:DFF* t:ASYNC_DFF* t:SDF*"]
set gates [count_cells "t:ICG*"]
set buffers [count_cells "t:BUF* t:HB*"]
set inverters [count_cells "t:INV*"]
set ties [count_cells "t:TIE*"]
set macros [count_cells "t:fakeram*"]
set logic [expr {$total - $flops - $gates - $buffers - $inverters - $ties - $macros}]

set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
puts $report "NUM_LOCATORS $::env(NUM_LOCATORS)"
foreach {label value} [list total $total logic $logic flops $flops \
                         clock_gates $gates buffers $buffers inverters $inverters \
                         ties $ties macros $macros] {
  puts $report [format "%-12s %7d" $label $value]
}
close $report

check -assert -mapped

# Netlist and constraints
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
