include = ["signoff/frla.limits.toml", "signoff/frla.power.toml"]
design = "design.json"

# The flat design has about 60,000 cells, and gate-level runs and proofs take
# several times the default time-outs.
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/frla/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/frla/$variant/6_final.odb"
gds = "build/flow/results/asap7/frla/$variant/6_final.gds"

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/frla_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frla_shift.sdc"]

# Port environment
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Functional ports keep their budgets during shift, lanes from the mean arrival
[[timing.port]]
name = ["rx_data*", "rx_valid*"]
modes = ["shift"]
input_ns = [0.1, 1.2]

[[timing.port]]
name = ["tun_ready", "cfg_data*", "cfg_valid", "pt_in_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]

[[timing.port]]
name = ["tun_data*", "tun_valid", "tun_sop", "tun_eop", "cfg_ready"]
modes = ["shift"]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "pt_out_*"
modes = ["shift"]
output_ns = [0.0, 0.47]

# Scan ports get 30% of the 10 ns shift period outside the block
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# In func the chains still load from scan_in and drive scan_out: 30% of the
# chain clock's period, the core clock's being the tightest
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.2823]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.2823]

# Crossings
# The top bit of a Gray count equals the top bit of its binary count, and
# synthesis keeps one flop for both in lane 0.
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_elastic.wr_ptr_gray", "g_lane*.u_elastic.rd_ptr_gray",
        "g_lane[0].u_elastic.wr_ptr_bin[3]", "g_lane[0].u_elastic.rd_ptr_bin[3]"]
to = ["g_lane*.u_elastic.u_wr_ptr_sync.stage1", "g_lane*.u_elastic.u_rd_ptr_sync.stage1"]
reason = "Gray-coded elastic-buffer pointers into two-flop synchronizers, bounded at 800 ps"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_elastic.g_entry*.entry_data"]
to = ["g_lane*.u_elastic.rd_data"]
reason = "an entry is read only once the synchronized write pointer shows it written, through the clock gate of rd_data_reg"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["func"]
reason = "asynchronous reset ports, released through frla_reset_sync in each clock that they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n*"]
modes = ["shift"]
reason = "test_mode passes each reset port straight past its synchronizer, so in shift the ports drive the resets directly"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by location after global placement"

# Structure
[[allow]]
what = "unread_input"
names = ["cfg_data[3]", "cfg_data[7]", "cfg_data[8]", "cfg_data[9]", "cfg_data[10]", "cfg_data[11]",
         "cfg_data[12]", "cfg_data[13]", "cfg_data[14]", "cfg_data[15]"]
reason = "write data bits that no register holds: CTRL keeps bits 6:4 and 2:0 and every other register is read-only, as the interface states"

# Faults of the counter rule: the bench must fail on each
[[fault]]
patch = "tests/faults/old_rule.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/increment_bit1.patch"
fails = "bench"
