# SCAN PORTS IN FUNCTIONAL MODE
# They carry nothing there, and the SDC gives them the budgets of their clock's other ports.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.59]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# LINE RATE OF ONE FLOW
# One flow with eight credits must reach the 595 Mpps line rate; the lowest dequeue rate of the runs is that
# one's (line_one)
[[goal]]
figure = "bench_min_deq_mpps"
min = 595

# MODES
# The constraints take the grade's period and clock slew limit from PIFO_GRADE
[[mode]]
name = "func"
sdc = ["constraints/pifo_sched.func.sdc"]
vars = { PIFO_GRADE = "$grade" }

[[mode]]
name = "shift"
sdc = ["constraints/pifo_sched.shift.sdc"]
vars = { PIFO_GRADE = "$grade" }

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.sv"]

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes NONSEQ and SEQ alike, so only htrans[1] marks a transfer, and no register has a field above bit 27"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched after the first placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each read only by two-flop reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request_level"]
to = ["u_csr.u_request_sync.stage1"]
reason = "the fabric's request level into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.acknowledge", "u_csr.core_ready"]
reason = "the core's acknowledge and ready levels into the fabric"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_data"]
reason = "held from before the request rises until the acknowledge returns, and taken after the request synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.response_data", "u_csr.response_error"]
reason = "held while the acknowledge is high, and taken after the acknowledge synchronizer"

# POWER
# The chip's grid lands on the block's M9 straps, which are its supply pins, through straps of its own that
# cross them. We take one feed point on every strap at each fifth of the core's height (21.7 um apart), so
# that the drop along the straps between feeds is counted. The macros' power is the limits' own figure.
# scripts/power_sources.py writes this table from the final DEF.
[power]
sources.VDD = [
  ["M9", 5.13, 11.93], ["M9", 5.13, 33.64], ["M9", 5.13, 55.35], ["M9", 5.13, 77.06],
  ["M9", 5.13, 98.77], ["M9", 10.53, 11.93], ["M9", 10.53, 33.64], ["M9", 10.53, 55.35],
  ["M9", 10.53, 77.06], ["M9", 10.53, 98.77], ["M9", 15.93, 11.93], ["M9", 15.93, 33.64],
  ["M9", 15.93, 55.35], ["M9", 15.93, 77.06], ["M9", 15.93, 98.77], ["M9", 21.33, 11.93],
  ["M9", 21.33, 33.64], ["M9", 21.33, 55.35], ["M9", 21.33, 77.06], ["M9", 21.33, 98.77],
  ["M9", 26.73, 11.93], ["M9", 26.73, 33.64], ["M9", 26.73, 55.35], ["M9", 26.73, 77.06],
  ["M9", 26.73, 98.77], ["M9", 32.13, 11.93], ["M9", 32.13, 33.64], ["M9", 32.13, 55.35],
  ["M9", 32.13, 77.06], ["M9", 32.13, 98.77], ["M9", 37.53, 11.93], ["M9", 37.53, 33.64],
  ["M9", 37.53, 55.35], ["M9", 37.53, 77.06], ["M9", 37.53, 98.77], ["M9", 42.93, 11.93],
  ["M9", 42.93, 33.64], ["M9", 42.93, 55.35], ["M9", 42.93, 77.06], ["M9", 42.93, 98.77],
  ["M9", 48.33, 11.93], ["M9", 48.33, 33.64], ["M9", 48.33, 55.35], ["M9", 48.33, 77.06],
  ["M9", 48.33, 98.77], ["M9", 53.73, 11.93], ["M9", 53.73, 33.64], ["M9", 53.73, 55.35],
  ["M9", 53.73, 77.06], ["M9", 53.73, 98.77], ["M9", 59.13, 11.93], ["M9", 59.13, 33.64],
  ["M9", 59.13, 55.35], ["M9", 59.13, 77.06], ["M9", 59.13, 98.77], ["M9", 64.53, 11.93],
  ["M9", 64.53, 33.64], ["M9", 64.53, 55.35], ["M9", 64.53, 77.06], ["M9", 64.53, 98.77],
  ["M9", 69.93, 11.93], ["M9", 69.93, 33.64], ["M9", 69.93, 55.35], ["M9", 69.93, 77.06],
  ["M9", 69.93, 98.77], ["M9", 75.33, 11.93], ["M9", 75.33, 33.64], ["M9", 75.33, 55.35],
  ["M9", 75.33, 77.06], ["M9", 75.33, 98.77], ["M9", 80.73, 11.93], ["M9", 80.73, 33.64],
  ["M9", 80.73, 55.35], ["M9", 80.73, 77.06], ["M9", 80.73, 98.77], ["M9", 86.13, 11.93],
  ["M9", 86.13, 33.64], ["M9", 86.13, 55.35], ["M9", 86.13, 77.06], ["M9", 86.13, 98.77],
  ["M9", 91.53, 11.93], ["M9", 91.53, 33.64], ["M9", 91.53, 55.35], ["M9", 91.53, 77.06],
  ["M9", 91.53, 98.77], ["M9", 96.93, 11.93], ["M9", 96.93, 33.64], ["M9", 96.93, 55.35],
  ["M9", 96.93, 77.06], ["M9", 96.93, 98.77], ["M9", 102.33, 11.93], ["M9", 102.33, 33.64],
  ["M9", 102.33, 55.35], ["M9", 102.33, 77.06], ["M9", 102.33, 98.77], ["M9", 107.73, 11.93],
  ["M9", 107.73, 33.64], ["M9", 107.73, 55.35], ["M9", 107.73, 77.06], ["M9", 107.73, 98.77],
  ["M9", 113.13, 11.93], ["M9", 113.13, 33.64], ["M9", 113.13, 55.35], ["M9", 113.13, 77.06],
  ["M9", 113.13, 98.77], ["M9", 118.53, 11.93], ["M9", 118.53, 33.64], ["M9", 118.53, 55.35],
  ["M9", 118.53, 77.06], ["M9", 118.53, 98.77], ["M9", 123.93, 11.93], ["M9", 123.93, 33.64],
  ["M9", 123.93, 55.35], ["M9", 123.93, 77.06], ["M9", 123.93, 98.77], ["M9", 129.33, 11.93],
  ["M9", 129.33, 33.64], ["M9", 129.33, 55.35], ["M9", 129.33, 77.06], ["M9", 129.33, 98.77],
  ["M9", 134.73, 11.93], ["M9", 134.73, 33.64], ["M9", 134.73, 55.35], ["M9", 134.73, 77.06],
  ["M9", 134.73, 98.77], ["M9", 140.13, 11.93], ["M9", 140.13, 33.64], ["M9", 140.13, 55.35],
  ["M9", 140.13, 77.06], ["M9", 140.13, 98.77], ["M9", 145.53, 11.93], ["M9", 145.53, 33.64],
  ["M9", 145.53, 55.35], ["M9", 145.53, 77.06], ["M9", 145.53, 98.77], ["M9", 150.93, 11.93],
  ["M9", 150.93, 33.64], ["M9", 150.93, 55.35], ["M9", 150.93, 77.06], ["M9", 150.93, 98.77],
  ["M9", 156.33, 11.93], ["M9", 156.33, 33.64], ["M9", 156.33, 55.35], ["M9", 156.33, 77.06],
  ["M9", 156.33, 98.77], ["M9", 161.73, 11.93], ["M9", 161.73, 33.64], ["M9", 161.73, 55.35],
  ["M9", 161.73, 77.06], ["M9", 161.73, 98.77], ["M9", 167.13, 11.93], ["M9", 167.13, 33.64],
  ["M9", 167.13, 55.35], ["M9", 167.13, 77.06], ["M9", 167.13, 98.77], ["M9", 172.53, 11.93],
  ["M9", 172.53, 33.64], ["M9", 172.53, 55.35], ["M9", 172.53, 77.06], ["M9", 172.53, 98.77],
]
sources.VSS = [
  ["M9", 2.43, 11.93], ["M9", 2.43, 33.65], ["M9", 2.43, 55.37], ["M9", 2.43, 77.08],
  ["M9", 2.43, 98.80], ["M9", 7.83, 11.93], ["M9", 7.83, 33.65], ["M9", 7.83, 55.37],
  ["M9", 7.83, 77.08], ["M9", 7.83, 98.80], ["M9", 13.23, 11.93], ["M9", 13.23, 33.65],
  ["M9", 13.23, 55.37], ["M9", 13.23, 77.08], ["M9", 13.23, 98.80], ["M9", 18.63, 11.93],
  ["M9", 18.63, 33.65], ["M9", 18.63, 55.37], ["M9", 18.63, 77.08], ["M9", 18.63, 98.80],
  ["M9", 24.03, 11.93], ["M9", 24.03, 33.65], ["M9", 24.03, 55.37], ["M9", 24.03, 77.08],
  ["M9", 24.03, 98.80], ["M9", 29.43, 11.93], ["M9", 29.43, 33.65], ["M9", 29.43, 55.37],
  ["M9", 29.43, 77.08], ["M9", 29.43, 98.80], ["M9", 34.83, 11.93], ["M9", 34.83, 33.65],
  ["M9", 34.83, 55.37], ["M9", 34.83, 77.08], ["M9", 34.83, 98.80], ["M9", 40.23, 11.93],
  ["M9", 40.23, 33.65], ["M9", 40.23, 55.37], ["M9", 40.23, 77.08], ["M9", 40.23, 98.80],
  ["M9", 45.63, 11.93], ["M9", 45.63, 33.65], ["M9", 45.63, 55.37], ["M9", 45.63, 77.08],
  ["M9", 45.63, 98.80], ["M9", 51.03, 11.93], ["M9", 51.03, 33.65], ["M9", 51.03, 55.37],
  ["M9", 51.03, 77.08], ["M9", 51.03, 98.80], ["M9", 56.43, 11.93], ["M9", 56.43, 33.65],
  ["M9", 56.43, 55.37], ["M9", 56.43, 77.08], ["M9", 56.43, 98.80], ["M9", 61.83, 11.93],
  ["M9", 61.83, 33.65], ["M9", 61.83, 55.37], ["M9", 61.83, 77.08], ["M9", 61.83, 98.80],
  ["M9", 67.23, 11.93], ["M9", 67.23, 33.65], ["M9", 67.23, 55.37], ["M9", 67.23, 77.08],
  ["M9", 67.23, 98.80], ["M9", 72.63, 11.93], ["M9", 72.63, 33.65], ["M9", 72.63, 55.37],
  ["M9", 72.63, 77.08], ["M9", 72.63, 98.80], ["M9", 78.03, 11.93], ["M9", 78.03, 33.65],
  ["M9", 78.03, 55.37], ["M9", 78.03, 77.08], ["M9", 78.03, 98.80], ["M9", 83.43, 11.93],
  ["M9", 83.43, 33.65], ["M9", 83.43, 55.37], ["M9", 83.43, 77.08], ["M9", 83.43, 98.80],
  ["M9", 88.83, 11.93], ["M9", 88.83, 33.65], ["M9", 88.83, 55.37], ["M9", 88.83, 77.08],
  ["M9", 88.83, 98.80], ["M9", 94.23, 11.93], ["M9", 94.23, 33.65], ["M9", 94.23, 55.37],
  ["M9", 94.23, 77.08], ["M9", 94.23, 98.80], ["M9", 99.63, 11.93], ["M9", 99.63, 33.65],
  ["M9", 99.63, 55.37], ["M9", 99.63, 77.08], ["M9", 99.63, 98.80], ["M9", 105.03, 11.93],
  ["M9", 105.03, 33.65], ["M9", 105.03, 55.37], ["M9", 105.03, 77.08], ["M9", 105.03, 98.80],
  ["M9", 110.43, 11.93], ["M9", 110.43, 33.65], ["M9", 110.43, 55.37], ["M9", 110.43, 77.08],
  ["M9", 110.43, 98.80], ["M9", 115.83, 11.93], ["M9", 115.83, 33.65], ["M9", 115.83, 55.37],
  ["M9", 115.83, 77.08], ["M9", 115.83, 98.80], ["M9", 121.23, 11.93], ["M9", 121.23, 33.65],
  ["M9", 121.23, 55.37], ["M9", 121.23, 77.08], ["M9", 121.23, 98.80], ["M9", 126.63, 11.93],
  ["M9", 126.63, 33.65], ["M9", 126.63, 55.37], ["M9", 126.63, 77.08], ["M9", 126.63, 98.80],
  ["M9", 132.03, 11.93], ["M9", 132.03, 33.65], ["M9", 132.03, 55.37], ["M9", 132.03, 77.08],
  ["M9", 132.03, 98.80], ["M9", 137.43, 11.93], ["M9", 137.43, 33.65], ["M9", 137.43, 55.37],
  ["M9", 137.43, 77.08], ["M9", 137.43, 98.80], ["M9", 142.83, 11.93], ["M9", 142.83, 33.65],
  ["M9", 142.83, 55.37], ["M9", 142.83, 77.08], ["M9", 142.83, 98.80], ["M9", 148.23, 11.93],
  ["M9", 148.23, 33.65], ["M9", 148.23, 55.37], ["M9", 148.23, 77.08], ["M9", 148.23, 98.80],
  ["M9", 153.63, 11.93], ["M9", 153.63, 33.65], ["M9", 153.63, 55.37], ["M9", 153.63, 77.08],
  ["M9", 153.63, 98.80], ["M9", 159.03, 11.93], ["M9", 159.03, 33.65], ["M9", 159.03, 55.37],
  ["M9", 159.03, 77.08], ["M9", 159.03, 98.80], ["M9", 164.43, 11.93], ["M9", 164.43, 33.65],
  ["M9", 164.43, 55.37], ["M9", 164.43, 77.08], ["M9", 164.43, 98.80], ["M9", 169.83, 11.93],
  ["M9", 169.83, 33.65], ["M9", 169.83, 55.37], ["M9", 169.83, 77.08], ["M9", 169.83, 98.80],
  ["M9", 175.23, 11.93], ["M9", 175.23, 33.65], ["M9", 175.23, 55.37], ["M9", 175.23, 77.08],
  ["M9", 175.23, 98.80],
]
