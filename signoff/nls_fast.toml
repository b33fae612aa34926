include = ["signoff/nls_fast.limits.toml", "signoff/nls_bumps.toml"]
name = "nls_fast"
design = "$fast/design.json"

# the grade's build folder; a trial in another folder is judged with -D fast=FOLDER
[vars]
fast = "build/fast"

[files]
synth = "$fast/synth.v"
def = "$fast/final.def"
gds = "$fast/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["build/hold/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/hold/src/tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["build/hold/src/tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/nls_fast_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nls_fast_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the sixteen scan chains are stitched after global placement, and the RTL ties scan_out low until then"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes NONSEQ and SEQ transfers alike, and htrans[0] only tells those two apart"

[[crossing]]
scheme = "other"
to = ["scan_out"]
modes = ["func"]
from = ["*"]
reason = "the chains end on scan_out, which carries data only in the shift mode, where every register is on TCK"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clkrst.u_core_reset_sync.u_stage1"]
reason = "the CORE group reset is asynchronous at the pin and is synchronized on both edges"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb.u_regs.u_host_reset_sync.u_stage1"]
reason = "the CORE side sees the AHB bus reset through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clkrst.core_reset"]
reason = "the HCLK side sees the CORE group reset through a synchronizer for STATUS and the handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_regs.acknowledge", "u_ahb.u_regs.irq_cause", "u_ahb.u_regs.search_busy_held", "u_ahb.u_regs.track_busy_held", "u_ahb.u_slave.request"]
reason = "handshake request and acknowledge, interrupt causes and busy flags cross as levels"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.request_addr", "u_ahb.u_slave.request_wdata", "u_ahb.u_slave.request_write"]
reason = "address, write flag and data are held while the request is up and taken after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.acknowledge_error", "u_ahb.u_regs.acknowledge_rdata"]
reason = "read data and error are held while the acknowledge is up and used after the synchronized acknowledge"

# the grade is laid out afresh inside release 1.0's outline and pins
[frozen]
start = "build/nls/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.45 GHz grade is a new layout of release 1.1's function, which the chip places in release 1.0's footprint with the same pins"
