# Sign-off configuration of the Campbellite-CHN hard macro
include = "signoff/campbellite_chn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/campbellite_chn/1_synth.v"
odb = "build/flow/campbellite_chn/6_final.odb"
gds = "build/flow/campbellite_chn/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/campbellite_chn.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/campbellite_chn.shift.sdc"]

# Clocks, resets and the idle scan ports in functional mode. The locked
# limits budget these ports only in shift, so they take the stream output's
# budget and the same driver and load here.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 20

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

# power
[power]
workload = "test=workload"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, released through chn_reset_sync in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronisers so the tester owns the reset pins, and holds them inactive while shifting"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_cfg.req_level"]
reason = "register-port request level, cfg_clk to clk through u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port_core.ack_level"]
reason = "register-port acknowledge level, clk to cfg_clk through u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_cfg.hold_we", "u_reg_port_cfg.hold_addr", "u_reg_port_cfg.hold_wdata"]
reason = "hold registers load only while no handshake is open and are copied on the clk side when the synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port_core.core_rdata"]
reason = "read data loads before the acknowledge rises and is sampled on the cfg_clk side only while the synchronised acknowledge is high"

# outline, fixed at RTL freeze by the 52% rule of the plan
[[goal]]
figure = "die_width_um"
min = 1668
max = 1668

[[goal]]
figure = "die_height_um"
min = 1112
max = 1112
