# ============================================================================
# fal_eco1.toml -- sign-off of the release 1.2 engineering change
# ============================================================================

include = "signoff/fal.limits.toml"
design  = "eco/design.json"
name    = "fal_eco1"
patience = 3

[files]
synth = "build/fal_eco1/1_synth.v"
odb   = "build/fal_eco1/6_final.odb"
gds   = "build/fal_eco1/6_final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fal.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fal.shift.sdc"]

# ============================================================================
# Macros
# ============================================================================

# The kit's models are replaced: one ORs each write into the old word, the other is empty
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and stitched after global placement"

# ============================================================================
# Structure and crossings
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "an AHB-Lite slave treats SEQ like NONSEQ, so only htrans[1] is read"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_reg", "u_ahb.rst_req_reg", "u_regs.ack_reg", "u_regs.awaiting_reg", "u_regs.in_restart_reg", "u_regs.irq_reg"]
reason = "request, restart, acknowledge and interrupt levels cross through the two-flop synchronizers of fal_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.xfer_write_reg", "u_ahb.xfer_wdata[*]_reg", "u_ahb.xfer_addr[*]_reg", "u_regs.rdata[*]_reg"]
reason = "transfer fields stay stable while the request level is high, and read data while the acknowledge level is high"

# ============================================================================
# Frozen layout
# ============================================================================

# The change starts from release 1.1's final database and keeps its cells
# where they are; new cells go into free sites
[frozen]
start  = "build/fal/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# placement: the 17 gates of release 1.1's register-write and interrupt
# logic that nothing reads once the ECO's copied cones drive the changed
# registers and clock-gate enables (flow/fal/eco.tcl sweeps them; its
# report lists each one). clock_tree: the two new sinks, the refused flag
# and its interrupt enable, each on the clock branch of a sibling register
# of STATUS and IRQ_ENABLE; no clock cell is added or moved
except = [
    "_56900_", "_56901_", "_56902_", "_56903_", "_56904_", "_56905_",
    "_56907_", "_56908_", "_57115_", "_57116_", "_57117_", "_57123_",
    "_57124_", "_57126_", "_57127_", "_57128_", "_57129_",
    "u_regs.irq_enable_q[4]_reg", "u_regs.refused_q_reg",
]
reason = "release 1.2 is a functional ECO on release 1.1's routed database; the exceptions are the gates it removes and the registers it adds"

# ============================================================================
# Targets of release 1.2
# ============================================================================

[[goal]]
figure = "cells_added"
max    = 100

[[goal]]
figure = "setup_slack_ns"
min    = 0.010

[[goal]]
figure = "hold_slack_ns"
min    = 0.003

[[goal]]
figure = "clock_skew_ns"
max    = 0.080
