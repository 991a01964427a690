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

# OUTLINE OF RELEASE 2.0
# The cost-down derivative's outline: 158.976 x 99.36 um, 65% of the core used at the floorplan. The locked
# bound of 19,650 um2 stays beside it.
[[goal]]
figure = "die_area_um2"
max = 15800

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
# cross them. We take one feed point on every strap at each fifth of the core's height (19.4 um apart on the
# release 2.0 outline), so that the drop along the straps between feeds is counted. The macros' power is the
# limits' own figure. Generated: scripts/power_sources.py writes this table from the release 2.0 DEF.
[power]
sources.VDD = [
  ["M9", 5.13, 10.79], ["M9", 5.13, 30.24], ["M9", 5.13, 49.68], ["M9", 5.13, 69.12],
  ["M9", 5.13, 88.57], ["M9", 10.53, 10.79], ["M9", 10.53, 30.24], ["M9", 10.53, 49.68],
  ["M9", 10.53, 69.12], ["M9", 10.53, 88.57], ["M9", 15.93, 10.79], ["M9", 15.93, 30.24],
  ["M9", 15.93, 49.68], ["M9", 15.93, 69.12], ["M9", 15.93, 88.57], ["M9", 21.33, 10.79],
  ["M9", 21.33, 30.24], ["M9", 21.33, 49.68], ["M9", 21.33, 69.12], ["M9", 21.33, 88.57],
  ["M9", 26.73, 10.79], ["M9", 26.73, 30.24], ["M9", 26.73, 49.68], ["M9", 26.73, 69.12],
  ["M9", 26.73, 88.57], ["M9", 32.13, 10.79], ["M9", 32.13, 30.24], ["M9", 32.13, 49.68],
  ["M9", 32.13, 69.12], ["M9", 32.13, 88.57], ["M9", 37.53, 10.79], ["M9", 37.53, 30.24],
  ["M9", 37.53, 49.68], ["M9", 37.53, 69.12], ["M9", 37.53, 88.57], ["M9", 42.93, 10.79],
  ["M9", 42.93, 30.24], ["M9", 42.93, 49.68], ["M9", 42.93, 69.12], ["M9", 42.93, 88.57],
  ["M9", 48.33, 10.79], ["M9", 48.33, 30.24], ["M9", 48.33, 49.68], ["M9", 48.33, 69.12],
  ["M9", 48.33, 88.57], ["M9", 53.73, 10.79], ["M9", 53.73, 30.24], ["M9", 53.73, 49.68],
  ["M9", 53.73, 69.12], ["M9", 53.73, 88.57], ["M9", 59.13, 10.79], ["M9", 59.13, 30.24],
  ["M9", 59.13, 49.68], ["M9", 59.13, 69.12], ["M9", 59.13, 88.57], ["M9", 64.53, 10.79],
  ["M9", 64.53, 30.24], ["M9", 64.53, 49.68], ["M9", 64.53, 69.12], ["M9", 64.53, 88.57],
  ["M9", 69.93, 10.79], ["M9", 69.93, 30.24], ["M9", 69.93, 49.68], ["M9", 69.93, 69.12],
  ["M9", 69.93, 88.57], ["M9", 75.33, 10.79], ["M9", 75.33, 30.24], ["M9", 75.33, 49.68],
  ["M9", 75.33, 69.12], ["M9", 75.33, 88.57], ["M9", 80.73, 10.79], ["M9", 80.73, 30.24],
  ["M9", 80.73, 49.68], ["M9", 80.73, 69.12], ["M9", 80.73, 88.57], ["M9", 86.13, 10.79],
  ["M9", 86.13, 30.24], ["M9", 86.13, 49.68], ["M9", 86.13, 69.12], ["M9", 86.13, 88.57],
  ["M9", 91.53, 10.79], ["M9", 91.53, 30.24], ["M9", 91.53, 49.68], ["M9", 91.53, 69.12],
  ["M9", 91.53, 88.57], ["M9", 96.93, 10.79], ["M9", 96.93, 30.24], ["M9", 96.93, 49.68],
  ["M9", 96.93, 69.12], ["M9", 96.93, 88.57], ["M9", 102.33, 10.79], ["M9", 102.33, 30.24],
  ["M9", 102.33, 49.68], ["M9", 102.33, 69.12], ["M9", 102.33, 88.57], ["M9", 107.73, 10.79],
  ["M9", 107.73, 30.24], ["M9", 107.73, 49.68], ["M9", 107.73, 69.12], ["M9", 107.73, 88.57],
  ["M9", 113.13, 10.79], ["M9", 113.13, 30.24], ["M9", 113.13, 49.68], ["M9", 113.13, 69.12],
  ["M9", 113.13, 88.57], ["M9", 118.53, 10.79], ["M9", 118.53, 30.24], ["M9", 118.53, 49.68],
  ["M9", 118.53, 69.12], ["M9", 118.53, 88.57], ["M9", 123.93, 10.79], ["M9", 123.93, 30.24],
  ["M9", 123.93, 49.68], ["M9", 123.93, 69.12], ["M9", 123.93, 88.57], ["M9", 129.33, 10.79],
  ["M9", 129.33, 30.24], ["M9", 129.33, 49.68], ["M9", 129.33, 69.12], ["M9", 129.33, 88.57],
  ["M9", 134.73, 10.79], ["M9", 134.73, 30.24], ["M9", 134.73, 49.68], ["M9", 134.73, 69.12],
  ["M9", 134.73, 88.57], ["M9", 140.13, 10.79], ["M9", 140.13, 30.24], ["M9", 140.13, 49.68],
  ["M9", 140.13, 69.12], ["M9", 140.13, 88.57], ["M9", 145.53, 10.79], ["M9", 145.53, 30.24],
  ["M9", 145.53, 49.68], ["M9", 145.53, 69.12], ["M9", 145.53, 88.57], ["M9", 150.93, 10.79],
  ["M9", 150.93, 30.24], ["M9", 150.93, 49.68], ["M9", 150.93, 69.12], ["M9", 150.93, 88.57],
  ["M9", 156.33, 10.79], ["M9", 156.33, 30.24], ["M9", 156.33, 49.68], ["M9", 156.33, 69.12],
  ["M9", 156.33, 88.57],
]
sources.VSS = [
  ["M9", 2.43, 10.80], ["M9", 2.43, 30.25], ["M9", 2.43, 49.70], ["M9", 2.43, 69.15],
  ["M9", 2.43, 88.60], ["M9", 7.83, 10.80], ["M9", 7.83, 30.25], ["M9", 7.83, 49.70],
  ["M9", 7.83, 69.15], ["M9", 7.83, 88.60], ["M9", 13.23, 10.80], ["M9", 13.23, 30.25],
  ["M9", 13.23, 49.70], ["M9", 13.23, 69.15], ["M9", 13.23, 88.60], ["M9", 18.63, 10.80],
  ["M9", 18.63, 30.25], ["M9", 18.63, 49.70], ["M9", 18.63, 69.15], ["M9", 18.63, 88.60],
  ["M9", 24.03, 10.80], ["M9", 24.03, 30.25], ["M9", 24.03, 49.70], ["M9", 24.03, 69.15],
  ["M9", 24.03, 88.60], ["M9", 29.43, 10.80], ["M9", 29.43, 30.25], ["M9", 29.43, 49.70],
  ["M9", 29.43, 69.15], ["M9", 29.43, 88.60], ["M9", 34.83, 10.80], ["M9", 34.83, 30.25],
  ["M9", 34.83, 49.70], ["M9", 34.83, 69.15], ["M9", 34.83, 88.60], ["M9", 40.23, 10.80],
  ["M9", 40.23, 30.25], ["M9", 40.23, 49.70], ["M9", 40.23, 69.15], ["M9", 40.23, 88.60],
  ["M9", 45.63, 10.80], ["M9", 45.63, 30.25], ["M9", 45.63, 49.70], ["M9", 45.63, 69.15],
  ["M9", 45.63, 88.60], ["M9", 51.03, 10.80], ["M9", 51.03, 30.25], ["M9", 51.03, 49.70],
  ["M9", 51.03, 69.15], ["M9", 51.03, 88.60], ["M9", 56.43, 10.80], ["M9", 56.43, 30.25],
  ["M9", 56.43, 49.70], ["M9", 56.43, 69.15], ["M9", 56.43, 88.60], ["M9", 61.83, 10.80],
  ["M9", 61.83, 30.25], ["M9", 61.83, 49.70], ["M9", 61.83, 69.15], ["M9", 61.83, 88.60],
  ["M9", 67.23, 10.80], ["M9", 67.23, 30.25], ["M9", 67.23, 49.70], ["M9", 67.23, 69.15],
  ["M9", 67.23, 88.60], ["M9", 72.63, 10.80], ["M9", 72.63, 30.25], ["M9", 72.63, 49.70],
  ["M9", 72.63, 69.15], ["M9", 72.63, 88.60], ["M9", 78.03, 10.80], ["M9", 78.03, 30.25],
  ["M9", 78.03, 49.70], ["M9", 78.03, 69.15], ["M9", 78.03, 88.60], ["M9", 83.43, 10.80],
  ["M9", 83.43, 30.25], ["M9", 83.43, 49.70], ["M9", 83.43, 69.15], ["M9", 83.43, 88.60],
  ["M9", 88.83, 10.80], ["M9", 88.83, 30.25], ["M9", 88.83, 49.70], ["M9", 88.83, 69.15],
  ["M9", 88.83, 88.60], ["M9", 94.23, 10.80], ["M9", 94.23, 30.25], ["M9", 94.23, 49.70],
  ["M9", 94.23, 69.15], ["M9", 94.23, 88.60], ["M9", 99.63, 10.80], ["M9", 99.63, 30.25],
  ["M9", 99.63, 49.70], ["M9", 99.63, 69.15], ["M9", 99.63, 88.60], ["M9", 105.03, 10.80],
  ["M9", 105.03, 30.25], ["M9", 105.03, 49.70], ["M9", 105.03, 69.15], ["M9", 105.03, 88.60],
  ["M9", 110.43, 10.80], ["M9", 110.43, 30.25], ["M9", 110.43, 49.70], ["M9", 110.43, 69.15],
  ["M9", 110.43, 88.60], ["M9", 115.83, 10.80], ["M9", 115.83, 30.25], ["M9", 115.83, 49.70],
  ["M9", 115.83, 69.15], ["M9", 115.83, 88.60], ["M9", 121.23, 10.80], ["M9", 121.23, 30.25],
  ["M9", 121.23, 49.70], ["M9", 121.23, 69.15], ["M9", 121.23, 88.60], ["M9", 126.63, 10.80],
  ["M9", 126.63, 30.25], ["M9", 126.63, 49.70], ["M9", 126.63, 69.15], ["M9", 126.63, 88.60],
  ["M9", 132.03, 10.80], ["M9", 132.03, 30.25], ["M9", 132.03, 49.70], ["M9", 132.03, 69.15],
  ["M9", 132.03, 88.60], ["M9", 137.43, 10.80], ["M9", 137.43, 30.25], ["M9", 137.43, 49.70],
  ["M9", 137.43, 69.15], ["M9", 137.43, 88.60], ["M9", 142.83, 10.80], ["M9", 142.83, 30.25],
  ["M9", 142.83, 49.70], ["M9", 142.83, 69.15], ["M9", 142.83, 88.60], ["M9", 148.23, 10.80],
  ["M9", 148.23, 30.25], ["M9", 148.23, 49.70], ["M9", 148.23, 69.15], ["M9", 148.23, 88.60],
  ["M9", 153.63, 10.80], ["M9", 153.63, 30.25], ["M9", 153.63, 49.70], ["M9", 153.63, 69.15],
  ["M9", 153.63, 88.60],
]
