include = "signoff/pampero_ldc.limits.toml"
design = "design.json"

[vars]
flow_out = "build/pampero_ldc"  # a frozen copy of a run is judged with -D flow_out=FOLDER

[files]
synth = "$flow_out/1_synth.v"  # synthesis, before scan; scan is listed under [[inserted]]
odb = "$flow_out/6_final.odb"  # routed and filled, from flow/finish.tcl
gds = "$flow_out/6_final.gds"  # streamed by KLayout from 6_final.def with the kit's cell GDS

[[mode]]
name = "func"
sdc = ["constraints/pampero_ldc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pampero_ldc.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# SCAN
# flow/scan.py swaps every flop for SDFHx1 after placement and stitches sixteen chains, so the RTL and
# the synthesized netlist have no scan. Functional mode holds scan_en low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database; the RTL leaves scan_in unread and ties scan_out low"

# STRUCTURE
# Synthesis ties these outputs. Every AXI4 address is 16-byte aligned, a read burst is at most 32 beats
# and a write burst at most 32 beats (width / 8, width at most 256).
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]",
         "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "beats are 16 bytes and no burst is longer than 32 beats, so these address and length bits are always zero"

# POWER
# The block is fed where the top's vias land on its supply pins, at the crossings of its own M8 and M9
# pin straps (21.6 um pitch), and not along the whole length of every M9 strap. VDD has no M8 strap
# above y = 157.76 um, since the next one would pass the core's edge, so it has eight rows to VSS's nine.
[power]
sources.VDD = [
  ["M9", 6.56, 6.56], ["M9", 28.16, 6.56], ["M9", 49.76, 6.56], ["M9", 71.36, 6.56], ["M9", 92.96, 6.56], ["M9", 114.56, 6.56], ["M9", 136.16, 6.56],
  ["M9", 6.56, 28.16], ["M9", 28.16, 28.16], ["M9", 49.76, 28.16], ["M9", 71.36, 28.16], ["M9", 92.96, 28.16], ["M9", 114.56, 28.16], ["M9", 136.16, 28.16],
  ["M9", 6.56, 49.76], ["M9", 28.16, 49.76], ["M9", 49.76, 49.76], ["M9", 71.36, 49.76], ["M9", 92.96, 49.76], ["M9", 114.56, 49.76], ["M9", 136.16, 49.76],
  ["M9", 6.56, 71.36], ["M9", 28.16, 71.36], ["M9", 49.76, 71.36], ["M9", 71.36, 71.36], ["M9", 92.96, 71.36], ["M9", 114.56, 71.36], ["M9", 136.16, 71.36],
  ["M9", 6.56, 92.96], ["M9", 28.16, 92.96], ["M9", 49.76, 92.96], ["M9", 71.36, 92.96], ["M9", 92.96, 92.96], ["M9", 114.56, 92.96], ["M9", 136.16, 92.96],
  ["M9", 6.56, 114.56], ["M9", 28.16, 114.56], ["M9", 49.76, 114.56], ["M9", 71.36, 114.56], ["M9", 92.96, 114.56], ["M9", 114.56, 114.56], ["M9", 136.16, 114.56],
  ["M9", 6.56, 136.16], ["M9", 28.16, 136.16], ["M9", 49.76, 136.16], ["M9", 71.36, 136.16], ["M9", 92.96, 136.16], ["M9", 114.56, 136.16], ["M9", 136.16, 136.16],
  ["M9", 6.56, 157.76], ["M9", 28.16, 157.76], ["M9", 49.76, 157.76], ["M9", 71.36, 157.76], ["M9", 92.96, 157.76], ["M9", 114.56, 157.76], ["M9", 136.16, 157.76],
]
sources.VSS = [
  ["M9", 4.16, 4.16], ["M9", 25.76, 4.16], ["M9", 47.36, 4.16], ["M9", 68.96, 4.16], ["M9", 90.56, 4.16], ["M9", 112.16, 4.16], ["M9", 133.76, 4.16],
  ["M9", 4.16, 25.76], ["M9", 25.76, 25.76], ["M9", 47.36, 25.76], ["M9", 68.96, 25.76], ["M9", 90.56, 25.76], ["M9", 112.16, 25.76], ["M9", 133.76, 25.76],
  ["M9", 4.16, 47.36], ["M9", 25.76, 47.36], ["M9", 47.36, 47.36], ["M9", 68.96, 47.36], ["M9", 90.56, 47.36], ["M9", 112.16, 47.36], ["M9", 133.76, 47.36],
  ["M9", 4.16, 68.96], ["M9", 25.76, 68.96], ["M9", 47.36, 68.96], ["M9", 68.96, 68.96], ["M9", 90.56, 68.96], ["M9", 112.16, 68.96], ["M9", 133.76, 68.96],
  ["M9", 4.16, 90.56], ["M9", 25.76, 90.56], ["M9", 47.36, 90.56], ["M9", 68.96, 90.56], ["M9", 90.56, 90.56], ["M9", 112.16, 90.56], ["M9", 133.76, 90.56],
  ["M9", 4.16, 112.16], ["M9", 25.76, 112.16], ["M9", 47.36, 112.16], ["M9", 68.96, 112.16], ["M9", 90.56, 112.16], ["M9", 112.16, 112.16], ["M9", 133.76, 112.16],
  ["M9", 4.16, 133.76], ["M9", 25.76, 133.76], ["M9", 47.36, 133.76], ["M9", 68.96, 133.76], ["M9", 90.56, 133.76], ["M9", 112.16, 133.76], ["M9", 133.76, 133.76],
  ["M9", 4.16, 155.36], ["M9", 25.76, 155.36], ["M9", 47.36, 155.36], ["M9", 68.96, 155.36], ["M9", 90.56, 155.36], ["M9", 112.16, 155.36], ["M9", 133.76, 155.36],
  ["M9", 4.16, 176.96], ["M9", 25.76, 176.96], ["M9", 47.36, 176.96], ["M9", 68.96, 176.96], ["M9", 90.56, 176.96], ["M9", 112.16, 176.96], ["M9", 133.76, 176.96],
]
