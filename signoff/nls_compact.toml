include = ["signoff/nls_compact.limits.toml", "signoff/nls_compact_bumps.toml"]
name = "nls_compact"
design = "build/hold/design.json"

# the derivative's build folder and layout stage; a trial in another folder
# is judged with -D compact=FOLDER, the drop at placement with -D layout=placed
[vars]
compact = "build/compact"
layout = "final"

[files]
synth = "$compact/synth.v"
def = "$compact/$layout.def"
gds = "$compact/final.gds"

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
sdc = ["constraints/nls_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nls_shift.sdc"]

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

# the derivative keeps release 1.0's ports and the order of its pins on each edge
[frozen]
start = "build/nls/final.def"
keep = ["ports", "pin_order"]
reason = "the compact derivative is a new layout of release 1.1's function in a smaller outline, with release 1.0's ports on the same edges in the same order"
