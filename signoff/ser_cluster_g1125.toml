# Serializer cluster top level, speed grade 1.125 GHz
# The same design, outline and bumps as signoff/ser_cluster.toml, laid out anew
# at 888 ps around the grade's engine (build/g1125/).
include = ["signoff/ser_cluster_g1125.limits.toml", "signoff/ser_cluster_g1125.power.toml"]
design = "designs/ser_cluster.json"

[files]
synth = "build/g1125/ser_cluster/synth/ser_cluster.v"
def = "build/g1125/ser_cluster/final/ser_cluster.def"
gds = "build/g1125/ser_cluster/final/ser_cluster.gds"

# Project's model of the SRAM, since the kit's has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.sv"]

# Hardened engine, one abstract for all four instances
[[macro]]
name = "ser_engine"
# the grade's engine, with its own run
lef = "build/g1125/ser_engine/views/ser_engine.lef"
gds = "build/g1125/ser_engine/final/ser_engine.gds"
lib = { slow = "build/g1125/ser_engine/views/ser_engine_slow.lib", typical = "build/g1125/ser_engine/views/ser_engine_typical.lib", fast = "build/g1125/ser_engine/views/ser_engine_fast.lib" }
report = "build/signoff/ser_engine_g1125/report.json"

# The speed grade of 1.125 GHz: the core clock, and the ports' input and output
# delays of the grade's limits, in ps
[[mode]]
name = "func"
sdc = ["constraints/ser_cluster.func.sdc"]
vars = { SER_CLK_PERIOD_PS = "888", SER_PORT_INPUT_PS = "355", SER_PORT_OUTPUT_PS = "444" }

[[mode]]
name = "shift"
sdc = ["constraints/ser_cluster.shift.sdc"]

# Scan ports in functional mode
# They are timed for hold only there, against the clock of their chain.
[[timing.port]]
name = ["scan_in[4]"]
modes = ["func"]
input_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["scan_out[4]"]
modes = ["func"]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.444]

# AHB-Lite inputs that a register slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_burst", "ahb_prot", "ahb_mastlock"]
reason = "HBURST, HPROT and HMASTLOCK carry nothing that a slave of single-word registers acts on; the interface lists them as not used"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_trans[0]"]
reason = "registers are word-aligned, so the byte offset is ignored, and HTRANS[1] alone tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY)"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[4]", "ahb_wdata[5]", "ahb_wdata[6]", "ahb_wdata[7]", "ahb_wdata[8]", "ahb_wdata[9]", "ahb_wdata[10]", "ahb_wdata[11]", "ahb_wdata[12]", "ahb_wdata[13]", "ahb_wdata[14]", "ahb_wdata[15]", "ahb_wdata[16]", "ahb_wdata[17]", "ahb_wdata[18]", "ahb_wdata[19]", "ahb_wdata[20]", "ahb_wdata[21]", "ahb_wdata[22]", "ahb_wdata[23]", "ahb_wdata[24]", "ahb_wdata[25]", "ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "the only writable register, CTRL, holds QUEUE_EN in bits [3:0]; its other bits read 0 and writes to them are ignored"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.queue_enable_bits", "u_regs.status_request", "u_regs.status_acknowledge", "u_regs.u_counters.acknowledge", "u_regs.u_counters.request"]
reason = "the queue enables cross through two-flop synchronizers and the core takes them as a word only when two successive samples agree, since CTRL writes are an hclk period (over two clk periods) apart; the status word's and the counters' requests and acknowledges toggle through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.capture", "u_core_reset_sync.settled"]
reason = "the core reset asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_bus_reset_sync.capture", "u_bus_reset_sync.settled"]
reason = "the fabric reset asserts asynchronously and is released through the two-flop reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
to = ["u_regs.status_bus"]
reason = "the status word is captured on clk at each request, in core reset too, and held until the next request; its copy on hclk is enabled by fresh, which follows from the synchronized acknowledge, so a read returns one word that the core had"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_counters.g_snapshot[*].snapshot"]
to = ["u_regs.u_counters.g_snapshot[*].copy"]
reason = "each snapshot is held from its capture until the next request; the copy's clock gate opens on fresh, which follows from the synchronized acknowledge in hclk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan_en is 0 in functional operation, so the scan inputs reach the engines' scan flops only as unused scan data; they shift only in shift mode"

# Scan is added in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched by location after global placement"

# Supply bumps, generated by flow/ser_cluster/bumps.tcl from the die size
# VDD and VSS bumps on 50 um grids, each fed at the points of its net's M9 strap
# under a 16 um pad.
[power]
sources.VDD = [
  ["M9", 17.347, 5.050],
  ["M9", 17.347, 7.050],
  ["M9", 17.347, 9.050],
  ["M9", 17.347, 11.050],
  ["M9", 17.347, 13.050],
  ["M9", 17.347, 15.050],
  ["M9", 17.347, 17.050],
  ["M9", 17.347, 19.050],
  ["M9", 17.347, 55.050],
  ["M9", 17.347, 57.050],
  ["M9", 17.347, 59.050],
  ["M9", 17.347, 61.050],
  ["M9", 17.347, 63.050],
  ["M9", 17.347, 65.050],
  ["M9", 17.347, 67.050],
  ["M9", 17.347, 69.050],
  ["M9", 17.347, 105.050],
  ["M9", 17.347, 107.050],
  ["M9", 17.347, 109.050],
  ["M9", 17.347, 111.050],
  ["M9", 17.347, 113.050],
  ["M9", 17.347, 115.050],
  ["M9", 17.347, 117.050],
  ["M9", 17.347, 119.050],
  ["M9", 17.347, 155.050],
  ["M9", 17.347, 157.050],
  ["M9", 17.347, 159.050],
  ["M9", 17.347, 161.050],
  ["M9", 17.347, 163.050],
  ["M9", 17.347, 165.050],
  ["M9", 17.347, 167.050],
  ["M9", 17.347, 169.050],
  ["M9", 17.347, 205.050],
  ["M9", 17.347, 207.050],
  ["M9", 17.347, 209.050],
  ["M9", 17.347, 211.050],
  ["M9", 17.347, 213.050],
  ["M9", 17.347, 215.050],
  ["M9", 17.347, 217.050],
  ["M9", 17.347, 219.050],
  ["M9", 67.347, 5.050],
  ["M9", 67.347, 7.050],
  ["M9", 67.347, 9.050],
  ["M9", 67.347, 11.050],
  ["M9", 67.347, 13.050],
  ["M9", 67.347, 15.050],
  ["M9", 67.347, 17.050],
  ["M9", 67.347, 19.050],
  ["M9", 67.347, 55.050],
  ["M9", 67.347, 57.050],
  ["M9", 67.347, 59.050],
  ["M9", 67.347, 61.050],
  ["M9", 67.347, 63.050],
  ["M9", 67.347, 65.050],
  ["M9", 67.347, 67.050],
  ["M9", 67.347, 69.050],
  ["M9", 67.347, 105.050],
  ["M9", 67.347, 107.050],
  ["M9", 67.347, 109.050],
  ["M9", 67.347, 111.050],
  ["M9", 67.347, 113.050],
  ["M9", 67.347, 115.050],
  ["M9", 67.347, 117.050],
  ["M9", 67.347, 119.050],
  ["M9", 67.347, 155.050],
  ["M9", 67.347, 157.050],
  ["M9", 67.347, 159.050],
  ["M9", 67.347, 161.050],
  ["M9", 67.347, 163.050],
  ["M9", 67.347, 165.050],
  ["M9", 67.347, 167.050],
  ["M9", 67.347, 169.050],
  ["M9", 67.347, 205.050],
  ["M9", 67.347, 207.050],
  ["M9", 67.347, 209.050],
  ["M9", 67.347, 211.050],
  ["M9", 67.347, 213.050],
  ["M9", 67.347, 215.050],
  ["M9", 67.347, 217.050],
  ["M9", 67.347, 219.050],
  ["M9", 117.347, 5.050],
  ["M9", 117.347, 7.050],
  ["M9", 117.347, 9.050],
  ["M9", 117.347, 11.050],
  ["M9", 117.347, 13.050],
  ["M9", 117.347, 15.050],
  ["M9", 117.347, 17.050],
  ["M9", 117.347, 19.050],
  ["M9", 117.347, 55.050],
  ["M9", 117.347, 57.050],
  ["M9", 117.347, 59.050],
  ["M9", 117.347, 61.050],
  ["M9", 117.347, 63.050],
  ["M9", 117.347, 65.050],
  ["M9", 117.347, 67.050],
  ["M9", 117.347, 69.050],
  ["M9", 117.347, 105.050],
  ["M9", 117.347, 107.050],
  ["M9", 117.347, 109.050],
  ["M9", 117.347, 111.050],
  ["M9", 117.347, 113.050],
  ["M9", 117.347, 115.050],
  ["M9", 117.347, 117.050],
  ["M9", 117.347, 119.050],
  ["M9", 117.347, 155.050],
  ["M9", 117.347, 157.050],
  ["M9", 117.347, 159.050],
  ["M9", 117.347, 161.050],
  ["M9", 117.347, 163.050],
  ["M9", 117.347, 165.050],
  ["M9", 117.347, 167.050],
  ["M9", 117.347, 169.050],
  ["M9", 117.347, 205.050],
  ["M9", 117.347, 207.050],
  ["M9", 117.347, 209.050],
  ["M9", 117.347, 211.050],
  ["M9", 117.347, 213.050],
  ["M9", 117.347, 215.050],
  ["M9", 117.347, 217.050],
  ["M9", 117.347, 219.050],
  ["M9", 167.347, 5.050],
  ["M9", 167.347, 7.050],
  ["M9", 167.347, 9.050],
  ["M9", 167.347, 11.050],
  ["M9", 167.347, 13.050],
  ["M9", 167.347, 15.050],
  ["M9", 167.347, 17.050],
  ["M9", 167.347, 19.050],
  ["M9", 167.347, 55.050],
  ["M9", 167.347, 57.050],
  ["M9", 167.347, 59.050],
  ["M9", 167.347, 61.050],
  ["M9", 167.347, 63.050],
  ["M9", 167.347, 65.050],
  ["M9", 167.347, 67.050],
  ["M9", 167.347, 69.050],
  ["M9", 167.347, 105.050],
  ["M9", 167.347, 107.050],
  ["M9", 167.347, 109.050],
  ["M9", 167.347, 111.050],
  ["M9", 167.347, 113.050],
  ["M9", 167.347, 115.050],
  ["M9", 167.347, 117.050],
  ["M9", 167.347, 119.050],
  ["M9", 167.347, 155.050],
  ["M9", 167.347, 157.050],
  ["M9", 167.347, 159.050],
  ["M9", 167.347, 161.050],
  ["M9", 167.347, 163.050],
  ["M9", 167.347, 165.050],
  ["M9", 167.347, 167.050],
  ["M9", 167.347, 169.050],
  ["M9", 167.347, 205.050],
  ["M9", 167.347, 207.050],
  ["M9", 167.347, 209.050],
  ["M9", 167.347, 211.050],
  ["M9", 167.347, 213.050],
  ["M9", 167.347, 215.050],
  ["M9", 167.347, 217.050],
  ["M9", 167.347, 219.050],
  ["M9", 217.347, 5.050],
  ["M9", 217.347, 7.050],
  ["M9", 217.347, 9.050],
  ["M9", 217.347, 11.050],
  ["M9", 217.347, 13.050],
  ["M9", 217.347, 15.050],
  ["M9", 217.347, 17.050],
  ["M9", 217.347, 19.050],
  ["M9", 217.347, 55.050],
  ["M9", 217.347, 57.050],
  ["M9", 217.347, 59.050],
  ["M9", 217.347, 61.050],
  ["M9", 217.347, 63.050],
  ["M9", 217.347, 65.050],
  ["M9", 217.347, 67.050],
  ["M9", 217.347, 69.050],
  ["M9", 217.347, 105.050],
  ["M9", 217.347, 107.050],
  ["M9", 217.347, 109.050],
  ["M9", 217.347, 111.050],
  ["M9", 217.347, 113.050],
  ["M9", 217.347, 115.050],
  ["M9", 217.347, 117.050],
  ["M9", 217.347, 119.050],
  ["M9", 217.347, 155.050],
  ["M9", 217.347, 157.050],
  ["M9", 217.347, 159.050],
  ["M9", 217.347, 161.050],
  ["M9", 217.347, 163.050],
  ["M9", 217.347, 165.050],
  ["M9", 217.347, 167.050],
  ["M9", 217.347, 169.050],
  ["M9", 217.347, 205.050],
  ["M9", 217.347, 207.050],
  ["M9", 217.347, 209.050],
  ["M9", 217.347, 211.050],
  ["M9", 217.347, 213.050],
  ["M9", 217.347, 215.050],
  ["M9", 217.347, 217.050],
  ["M9", 217.347, 219.050],
  ["M9", 267.347, 5.050],
  ["M9", 267.347, 7.050],
  ["M9", 267.347, 9.050],
  ["M9", 267.347, 11.050],
  ["M9", 267.347, 13.050],
  ["M9", 267.347, 15.050],
  ["M9", 267.347, 17.050],
  ["M9", 267.347, 19.050],
  ["M9", 267.347, 55.050],
  ["M9", 267.347, 57.050],
  ["M9", 267.347, 59.050],
  ["M9", 267.347, 61.050],
  ["M9", 267.347, 63.050],
  ["M9", 267.347, 65.050],
  ["M9", 267.347, 67.050],
  ["M9", 267.347, 69.050],
  ["M9", 267.347, 105.050],
  ["M9", 267.347, 107.050],
  ["M9", 267.347, 109.050],
  ["M9", 267.347, 111.050],
  ["M9", 267.347, 113.050],
  ["M9", 267.347, 115.050],
  ["M9", 267.347, 117.050],
  ["M9", 267.347, 119.050],
  ["M9", 267.347, 155.050],
  ["M9", 267.347, 157.050],
  ["M9", 267.347, 159.050],
  ["M9", 267.347, 161.050],
  ["M9", 267.347, 163.050],
  ["M9", 267.347, 165.050],
  ["M9", 267.347, 167.050],
  ["M9", 267.347, 169.050],
  ["M9", 267.347, 205.050],
  ["M9", 267.347, 207.050],
  ["M9", 267.347, 209.050],
  ["M9", 267.347, 211.050],
  ["M9", 267.347, 213.050],
  ["M9", 267.347, 215.050],
  ["M9", 267.347, 217.050],
  ["M9", 267.347, 219.050],
  ["M9", 317.347, 5.050],
  ["M9", 317.347, 7.050],
  ["M9", 317.347, 9.050],
  ["M9", 317.347, 11.050],
  ["M9", 317.347, 13.050],
  ["M9", 317.347, 15.050],
  ["M9", 317.347, 17.050],
  ["M9", 317.347, 19.050],
  ["M9", 317.347, 55.050],
  ["M9", 317.347, 57.050],
  ["M9", 317.347, 59.050],
  ["M9", 317.347, 61.050],
  ["M9", 317.347, 63.050],
  ["M9", 317.347, 65.050],
  ["M9", 317.347, 67.050],
  ["M9", 317.347, 69.050],
  ["M9", 317.347, 105.050],
  ["M9", 317.347, 107.050],
  ["M9", 317.347, 109.050],
  ["M9", 317.347, 111.050],
  ["M9", 317.347, 113.050],
  ["M9", 317.347, 115.050],
  ["M9", 317.347, 117.050],
  ["M9", 317.347, 119.050],
  ["M9", 317.347, 155.050],
  ["M9", 317.347, 157.050],
  ["M9", 317.347, 159.050],
  ["M9", 317.347, 161.050],
  ["M9", 317.347, 163.050],
  ["M9", 317.347, 165.050],
  ["M9", 317.347, 167.050],
  ["M9", 317.347, 169.050],
  ["M9", 317.347, 205.050],
  ["M9", 317.347, 207.050],
  ["M9", 317.347, 209.050],
  ["M9", 317.347, 211.050],
  ["M9", 317.347, 213.050],
  ["M9", 317.347, 215.050],
  ["M9", 317.347, 217.050],
  ["M9", 317.347, 219.050]
]
sources.VSS = [
  ["M9", 42.347, 30.050],
  ["M9", 42.347, 32.050],
  ["M9", 42.347, 34.050],
  ["M9", 42.347, 36.050],
  ["M9", 42.347, 38.050],
  ["M9", 42.347, 40.050],
  ["M9", 42.347, 42.050],
  ["M9", 42.347, 44.050],
  ["M9", 42.347, 80.050],
  ["M9", 42.347, 82.050],
  ["M9", 42.347, 84.050],
  ["M9", 42.347, 86.050],
  ["M9", 42.347, 88.050],
  ["M9", 42.347, 90.050],
  ["M9", 42.347, 92.050],
  ["M9", 42.347, 94.050],
  ["M9", 42.347, 130.050],
  ["M9", 42.347, 132.050],
  ["M9", 42.347, 134.050],
  ["M9", 42.347, 136.050],
  ["M9", 42.347, 138.050],
  ["M9", 42.347, 140.050],
  ["M9", 42.347, 142.050],
  ["M9", 42.347, 144.050],
  ["M9", 42.347, 180.050],
  ["M9", 42.347, 182.050],
  ["M9", 42.347, 184.050],
  ["M9", 42.347, 186.050],
  ["M9", 42.347, 188.050],
  ["M9", 42.347, 190.050],
  ["M9", 42.347, 192.050],
  ["M9", 42.347, 194.050],
  ["M9", 92.347, 30.050],
  ["M9", 92.347, 32.050],
  ["M9", 92.347, 34.050],
  ["M9", 92.347, 36.050],
  ["M9", 92.347, 38.050],
  ["M9", 92.347, 40.050],
  ["M9", 92.347, 42.050],
  ["M9", 92.347, 44.050],
  ["M9", 92.347, 80.050],
  ["M9", 92.347, 82.050],
  ["M9", 92.347, 84.050],
  ["M9", 92.347, 86.050],
  ["M9", 92.347, 88.050],
  ["M9", 92.347, 90.050],
  ["M9", 92.347, 92.050],
  ["M9", 92.347, 94.050],
  ["M9", 92.347, 130.050],
  ["M9", 92.347, 132.050],
  ["M9", 92.347, 134.050],
  ["M9", 92.347, 136.050],
  ["M9", 92.347, 138.050],
  ["M9", 92.347, 140.050],
  ["M9", 92.347, 142.050],
  ["M9", 92.347, 144.050],
  ["M9", 92.347, 180.050],
  ["M9", 92.347, 182.050],
  ["M9", 92.347, 184.050],
  ["M9", 92.347, 186.050],
  ["M9", 92.347, 188.050],
  ["M9", 92.347, 190.050],
  ["M9", 92.347, 192.050],
  ["M9", 92.347, 194.050],
  ["M9", 142.347, 30.050],
  ["M9", 142.347, 32.050],
  ["M9", 142.347, 34.050],
  ["M9", 142.347, 36.050],
  ["M9", 142.347, 38.050],
  ["M9", 142.347, 40.050],
  ["M9", 142.347, 42.050],
  ["M9", 142.347, 44.050],
  ["M9", 142.347, 80.050],
  ["M9", 142.347, 82.050],
  ["M9", 142.347, 84.050],
  ["M9", 142.347, 86.050],
  ["M9", 142.347, 88.050],
  ["M9", 142.347, 90.050],
  ["M9", 142.347, 92.050],
  ["M9", 142.347, 94.050],
  ["M9", 142.347, 130.050],
  ["M9", 142.347, 132.050],
  ["M9", 142.347, 134.050],
  ["M9", 142.347, 136.050],
  ["M9", 142.347, 138.050],
  ["M9", 142.347, 140.050],
  ["M9", 142.347, 142.050],
  ["M9", 142.347, 144.050],
  ["M9", 142.347, 180.050],
  ["M9", 142.347, 182.050],
  ["M9", 142.347, 184.050],
  ["M9", 142.347, 186.050],
  ["M9", 142.347, 188.050],
  ["M9", 142.347, 190.050],
  ["M9", 142.347, 192.050],
  ["M9", 142.347, 194.050],
  ["M9", 192.347, 30.050],
  ["M9", 192.347, 32.050],
  ["M9", 192.347, 34.050],
  ["M9", 192.347, 36.050],
  ["M9", 192.347, 38.050],
  ["M9", 192.347, 40.050],
  ["M9", 192.347, 42.050],
  ["M9", 192.347, 44.050],
  ["M9", 192.347, 80.050],
  ["M9", 192.347, 82.050],
  ["M9", 192.347, 84.050],
  ["M9", 192.347, 86.050],
  ["M9", 192.347, 88.050],
  ["M9", 192.347, 90.050],
  ["M9", 192.347, 92.050],
  ["M9", 192.347, 94.050],
  ["M9", 192.347, 130.050],
  ["M9", 192.347, 132.050],
  ["M9", 192.347, 134.050],
  ["M9", 192.347, 136.050],
  ["M9", 192.347, 138.050],
  ["M9", 192.347, 140.050],
  ["M9", 192.347, 142.050],
  ["M9", 192.347, 144.050],
  ["M9", 192.347, 180.050],
  ["M9", 192.347, 182.050],
  ["M9", 192.347, 184.050],
  ["M9", 192.347, 186.050],
  ["M9", 192.347, 188.050],
  ["M9", 192.347, 190.050],
  ["M9", 192.347, 192.050],
  ["M9", 192.347, 194.050],
  ["M9", 242.347, 30.050],
  ["M9", 242.347, 32.050],
  ["M9", 242.347, 34.050],
  ["M9", 242.347, 36.050],
  ["M9", 242.347, 38.050],
  ["M9", 242.347, 40.050],
  ["M9", 242.347, 42.050],
  ["M9", 242.347, 44.050],
  ["M9", 242.347, 80.050],
  ["M9", 242.347, 82.050],
  ["M9", 242.347, 84.050],
  ["M9", 242.347, 86.050],
  ["M9", 242.347, 88.050],
  ["M9", 242.347, 90.050],
  ["M9", 242.347, 92.050],
  ["M9", 242.347, 94.050],
  ["M9", 242.347, 130.050],
  ["M9", 242.347, 132.050],
  ["M9", 242.347, 134.050],
  ["M9", 242.347, 136.050],
  ["M9", 242.347, 138.050],
  ["M9", 242.347, 140.050],
  ["M9", 242.347, 142.050],
  ["M9", 242.347, 144.050],
  ["M9", 242.347, 180.050],
  ["M9", 242.347, 182.050],
  ["M9", 242.347, 184.050],
  ["M9", 242.347, 186.050],
  ["M9", 242.347, 188.050],
  ["M9", 242.347, 190.050],
  ["M9", 242.347, 192.050],
  ["M9", 242.347, 194.050],
  ["M9", 292.347, 30.050],
  ["M9", 292.347, 32.050],
  ["M9", 292.347, 34.050],
  ["M9", 292.347, 36.050],
  ["M9", 292.347, 38.050],
  ["M9", 292.347, 40.050],
  ["M9", 292.347, 42.050],
  ["M9", 292.347, 44.050],
  ["M9", 292.347, 80.050],
  ["M9", 292.347, 82.050],
  ["M9", 292.347, 84.050],
  ["M9", 292.347, 86.050],
  ["M9", 292.347, 88.050],
  ["M9", 292.347, 90.050],
  ["M9", 292.347, 92.050],
  ["M9", 292.347, 94.050],
  ["M9", 292.347, 130.050],
  ["M9", 292.347, 132.050],
  ["M9", 292.347, 134.050],
  ["M9", 292.347, 136.050],
  ["M9", 292.347, 138.050],
  ["M9", 292.347, 140.050],
  ["M9", 292.347, 142.050],
  ["M9", 292.347, 144.050],
  ["M9", 292.347, 180.050],
  ["M9", 292.347, 182.050],
  ["M9", 292.347, 184.050],
  ["M9", 292.347, 186.050],
  ["M9", 292.347, 188.050],
  ["M9", 292.347, 190.050],
  ["M9", 292.347, 192.050],
  ["M9", 292.347, 194.050],
  ["M9", 342.347, 30.050],
  ["M9", 342.347, 32.050],
  ["M9", 342.347, 34.050],
  ["M9", 342.347, 36.050],
  ["M9", 342.347, 38.050],
  ["M9", 342.347, 40.050],
  ["M9", 342.347, 42.050],
  ["M9", 342.347, 44.050],
  ["M9", 342.347, 80.050],
  ["M9", 342.347, 82.050],
  ["M9", 342.347, 84.050],
  ["M9", 342.347, 86.050],
  ["M9", 342.347, 88.050],
  ["M9", 342.347, 90.050],
  ["M9", 342.347, 92.050],
  ["M9", 342.347, 94.050],
  ["M9", 342.347, 130.050],
  ["M9", 342.347, 132.050],
  ["M9", 342.347, 134.050],
  ["M9", 342.347, 136.050],
  ["M9", 342.347, 138.050],
  ["M9", 342.347, 140.050],
  ["M9", 342.347, 142.050],
  ["M9", 342.347, 144.050],
  ["M9", 342.347, 180.050],
  ["M9", 342.347, 182.050],
  ["M9", 342.347, 184.050],
  ["M9", 342.347, 186.050],
  ["M9", 342.347, 188.050],
  ["M9", 342.347, 190.050],
  ["M9", 342.347, 192.050],
  ["M9", 342.347, 194.050]
]
# End of the generated supply bumps
