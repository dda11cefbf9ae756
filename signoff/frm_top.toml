include = "signoff/frm_top.limits.toml"
design  = "designs/frm_top.json"

[files]
synth = "build/frm_top/synth/frm_top.v"
odb   = "build/frm_top/final/frm_top.odb"
gds   = "build/frm_top/final/frm_top.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The hardened partition, by its RTL's ports until its views are written
[[macro]]
name = "frm_part"

# Modes, all from one SDC that reads SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/frm_top.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/frm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frm_top.sdc"]

# The specification budgets the test ports in shift only; at speed they get
# the same 40% of the core period, against core_clk
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func", "mbist"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Outside resets
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "s_axi_aresetn", "thru_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the synchronizers in shift, so the tester drives every reset pin directly"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "s_axi_aresetn", "thru_rst_n"]
modes  = ["func", "mbist"]
reason = "outside reset pins, each asserted and released through a two-stage synchronizer of its own domain"

# Scan flops replace the plain ones after synthesis, and the top's own chains
# 48 to 61 are stitched by location after global placement, where the RTL
# ties their scan_out low.  Chains 0 to 47 come out of the partitions, whose
# RTL ties them low too.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain ones after synthesis, and after global placement the chains are stitched from scan_in to scan_out, which the RTL of the top and of the partitions ties low"
