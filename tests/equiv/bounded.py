#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import mutants  # noqa: E402
import scan_flush  # noqa: E402

ROOT = os.path.realpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
MACRO_MODEL = os.path.join(ROOT, "rtl", "macro_models", "fakeregfile_128x64.sv")
GATE_MODEL = os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv")

# Inputs that a run drives, in the order of the input word; the ten macros' read data follow
INPUTS = [("enq_valid", 1), ("enq_desc", 48), ("enq_flow", 7), ("deq_req", 1), ("deq_ready", 1), ("ahb_hsel", 1),
          ("ahb_haddr", 16), ("ahb_htrans", 2), ("ahb_hwrite", 1), ("ahb_hsize", 3), ("ahb_hwdata", 32),
          ("ahb_hready", 1)]
MACROS = (["u_rank.u_state_mem.u_macro"] + [f"u_flowq.u_desc_mem_{k}.u_macro" for k in range(8)]
          + ["u_head.u_shaper_mem.u_macro"])
FIELDS = INPUTS + [(f"{macro}.rdata_out", 64) for macro in MACROS]
WIDTH = sum(width for _, width in FIELDS)
IDLE = {"deq_ready": 1, "ahb_hsize": 2, "ahb_hready": 1}
OUTPUTS = [("enq_ready", 1), ("deq_valid", 1), ("deq_desc", 48), ("deq_flow", 7), ("ahb_hreadyout", 1),
           ("ahb_hresp", 1), ("ahb_hrdata", 32)]
MACRO_PINS = [("ren_in", 1), ("raddr_in", 7), ("wen_in", 1), ("waddr_in", 7), ("wdata_in", 64), ("wmask_in", 64)]

RESET_CYCLES = 8
DESCRIPTOR = (64 << 32) | 0x540

# ENTRIES
# Each listed miss, with the run that reaches it. A level's counter is seen once LEVEL_EDF makes the level's
# service tag follow the time counter and a strict-priority descriptor of that level takes the tag into its
# rank; the eligibility entry only once thirteen shaped flows wait and the sorter releases down to the
# thirteenth. Depths are in core cycles from the first edge with the reset pins low.
# The last three are the misses of release 2.2's netlists (run 030). Each is reached by the fill run: the
# flow queue's head-read slot with every input scripted and the macros' read data left to the search, the
# head stage's turn and picked-read registers from a prefix that ends where the fill run with the macros' own
# model shows the difference. u_head.head_refusals[0] has no entry: a refusal needs seven refused head reads in
# a row, which neither the fill run of 13 flows to 2,000 cycles nor one of 64 flows to 1,500 cycles reached.
ENTRIES = {
    "u_sched.level_count[1][2]/D 1": {"kind": "level", "level": 1, "prefix": 145, "depth": 170},
    "u_sched.level_count[0][0]/D 1": {"kind": "level", "level": 0, "prefix": 145, "depth": 170},
    "u_sched.level_count[2][0]/D 1": {"kind": "level", "level": 2, "prefix": 145, "depth": 170},
    "u_elig.entry_data[12][35]/D 1": {"kind": "fill", "flows": 13, "prefix": 860, "depth": 920},
    "u_flowq.head_read_q_slot[1]/D 1": {"kind": "fill", "flows": 13, "prefix": 400, "depth": 400},
    "u_head.pending_next/D 1": {"kind": "fill", "flows": 13, "prefix": 375, "depth": 400},
    "u_head.picked_read/D 1": {"kind": "fill", "flows": 13, "prefix": 363, "depth": 400},
}


class Unusable(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    began = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, shell=isinstance(command, str), cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - began


def fill(template, **values):
    return template.format(**{key: shlex.quote(value) for key, value in values.items()})


# DESIGNS
def rename_top(text, old, new):
    renamed, count = re.subn(rf"^(\s*module\s+){re.escape(old)}(\s*\()", rf"\g<1>{new}\2", text, count=1, flags=re.M)
    if count != 1:
        raise Unusable(f"no module {old} to rename")
    return renamed


def prepare_common(args, work):
    common = os.path.join(work, "common")
    os.makedirs(common, exist_ok=True)
    with open(os.path.join(args.job, "in", "reference.v")) as handle:
        reference = rename_top(handle.read(), "pifo_sched", "reference_top")
    with open(os.path.join(common, "reference.v"), "w") as handle:
        handle.write(reference)
    with open(os.path.join(args.job, "in", "netlist.v")) as handle:
        netlist = handle.read()
    plain = os.path.join(common, "netlist.v")
    with open(plain, "w") as handle:
        handle.write(rename_top(netlist, "pifo_sched", "candidate_top"))
    box = os.path.join(common, "macro_box.v")
    with open(box, "w") as handle:
        handle.write(MACRO_BOX)
    try:
        models = scan_flush.prepare_models(plain, os.path.join(common, "models"), args.cell_models, [box], GATE_MODEL)
    except scan_flush.Failed as error:
        raise Unusable(str(error))
    models.remove(box)
    simlib = os.path.join(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True,
                                         check=True).stdout.strip(), "simlib.v")
    if not os.path.isfile(simlib):
        raise Unusable(f"{simlib} is missing")
    with open(os.path.join(common, "macro_replay.sv"), "w") as handle:
        handle.write(MACRO_REPLAY.replace("@NAMES@", ", ".join(f'"{macro}"' for macro in MACROS)))
    with open(os.path.join(common, "points.svh"), "w") as handle:
        handle.write(points_task())
    with open(os.path.join(common, "eligible.svh"), "w") as handle:
        handle.write(eligible_include())
    with open(os.path.join(common, "bench.sv"), "w") as handle:
        handle.write(BENCH.replace("@WIDTH@", str(WIDTH)).replace("@DRIVE@", drive_fields())
                     .replace("@RECORD@", record_fields()).replace("@RESET@", str(RESET_CYCLES)))
    return {"reference": os.path.join(common, "reference.v"), "netlist": netlist, "models": models,
            "simlib": simlib, "common": common}


MACRO_BOX = """(* blackbox *)
module fakeregfile_128x64 (rclk, ren_in, raddr_in, rdata_out, wclk, wen_in, waddr_in, wdata_in, wmask_in);
  input rclk;
  input ren_in;
  input [6:0] raddr_in;
  output [63:0] rdata_out;
  input wclk;
  input wen_in;
  input [6:0] waddr_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
endmodule
"""

# A replayed macro is cut at its pins, as in the equivalence job: its read data come from the trace, the same
# word for the macro of that name in both designs.
MACRO_REPLAY = """module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  string names [10] = '{@NAMES@};
  int slot = -1;

  function automatic bit ends_with(input string text, input string tail);
    int start;
    start = text.len() - tail.len();
    return start >= 0 && text.substr(start, text.len() - 1) == tail;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    while (path.len() > 0 && path[path.len() - 1] == " ") path = path.substr(0, path.len() - 2);
    foreach (names[index]) begin
      if (ends_with(path, names[index])) slot = index;
    end
    if (slot < 0) $fatal(1, "no trace word for macro %s", path);
  end

  assign rdata_out = slot >= 0 ? bounded_bench.box_data[slot] : 64'hx;

endmodule
"""


def points_task():
    lines = ["  task automatic compare_points();"]
    for name, width in OUTPUTS:
        lines.append(f'    point("{name}", reference_{name}, candidate_{name}, {width});')
    for macro in MACROS:
        for pin, width in MACRO_PINS:
            lines.append(f'    point("{macro}/{pin}", reference.\\{macro} .{pin}, candidate.\\{macro} .{pin}, '
                         f'{width});')
    lines.append("  endtask")
    return "\n".join(lines) + "\n"


def drive_fields():
    lines = []
    high = WIDTH
    for name, width in FIELDS:
        if name.endswith(".rdata_out"):
            slot = MACROS.index(name[:-len(".rdata_out")])
            lines.append(f"      box_data[{slot}] = vector[{high - 1}:{high - width}];")
        else:
            lines.append(f"      {name} = vector[{high - 1}:{high - width}];")
        high -= width
    return "\n".join(lines)


def record_fields():
    parts = [name for name, _ in INPUTS] + [f"reference.\\{macro} .rdata_out" for macro in MACROS]
    return "{" + ", ".join(parts) + "}"


# BENCH
# Both designs share every input; fab_clk runs with clk, a restriction that any trace may make. Inputs change
# at falling edges, and the compare points are read before each rising edge and after it. A point decides only
# where both designs hold a 0 or a 1: an unknown never counts as a difference.
BENCH = r"""`timescale 1ns/1ps
module bounded_bench;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enq_valid = 1'b0;
  logic [47:0] enq_desc = '0;
  logic [6:0]  enq_flow = '0;
  logic        deq_req = 1'b0;
  logic        deq_ready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [63:0] box_data [10];
  int          cycle = 0;

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  wire        reference_enq_ready, candidate_enq_ready;
  wire        reference_deq_valid, candidate_deq_valid;
  wire [47:0] reference_deq_desc, candidate_deq_desc;
  wire [6:0]  reference_deq_flow, candidate_deq_flow;
  wire        reference_ahb_hreadyout, candidate_ahb_hreadyout;
  wire        reference_ahb_hresp, candidate_ahb_hresp;
  wire [31:0] reference_ahb_hrdata, candidate_ahb_hrdata;

  reference_top reference (
    .clk(clk), .rst_n(rst_n), .fab_clk(clk), .fab_rst_n(rst_n),
    .enq_valid(enq_valid), .enq_ready(reference_enq_ready), .enq_desc(enq_desc), .enq_flow(enq_flow),
    .deq_req(deq_req), .deq_valid(reference_deq_valid), .deq_ready(deq_ready), .deq_desc(reference_deq_desc),
    .deq_flow(reference_deq_flow), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(reference_ahb_hreadyout), .ahb_hresp(reference_ahb_hresp), .ahb_hrdata(reference_ahb_hrdata),
    .scan_en(1'b0), .scan_in(16'h0)
  );

  candidate_top candidate (
    .clk(clk), .rst_n(rst_n), .fab_clk(clk), .fab_rst_n(rst_n),
    .enq_valid(enq_valid), .enq_ready(candidate_enq_ready), .enq_desc(enq_desc), .enq_flow(enq_flow),
    .deq_req(deq_req), .deq_valid(candidate_deq_valid), .deq_ready(deq_ready), .deq_desc(candidate_deq_desc),
    .deq_flow(candidate_deq_flow), .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite), .ahb_hsize(ahb_hsize), .ahb_hwdata(ahb_hwdata), .ahb_hready(ahb_hready),
    .ahb_hreadyout(candidate_ahb_hreadyout), .ahb_hresp(candidate_ahb_hresp), .ahb_hrdata(candidate_ahb_hrdata),
    .scan_en(1'b0), .scan_in(16'h0)
  );

  // COMPARE POINTS
  int unknown_points = 0;

  function automatic bit decides(input logic [63:0] a, input logic [63:0] b, input int width);
    for (int i = 0; i < width; i++) begin
      if (!$isunknown(a[i]) && !$isunknown(b[i]) && a[i] != b[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic point(input string name, input logic [63:0] a, input logic [63:0] b, input int width);
    if (decides(a, b, width)) begin
      $display("DIFFERENCE cycle %0d at %s: reference %h, candidate %h", cycle, name, a, b);
      $display("RESULT differs %0d %s", cycle, name);
      $finish;
    end
    if (cycle > 2 * @RESET@ && a !== b) unknown_points++;
  endtask

`include "points.svh"

  always @(negedge clk) begin
    #4;
    compare_points();
  end

  always @(posedge clk) begin
    #2;
    compare_points();
  end

  // REPLAY
  logic [@WIDTH@:0] vectors [0:4095];
  int last_cycle = -1;

  task automatic apply(input int index);
    logic [@WIDTH@:0] full;
    logic [@WIDTH@-1:0] vector;
    full = vectors[index];
    rst_n = full[@WIDTH@];
    vector = full[@WIDTH@-1:0];
    begin
@DRIVE@
    end
  endtask

  // RECORD
  int record_file = 0;
  int record_until = 0;

  always @(negedge clk) begin
    #3;
    if (record_file != 0 && cycle <= record_until)
      $fwrite(record_file, "%h\n", {rst_n, @RECORD@});
  end

  // STIMULUS
  task automatic tick(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] data);
    int waited;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    tick();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    waited = 0;
    do begin
      tick();
      waited++;
    end while (reference_ahb_hreadyout !== 1'b1 && waited < 2000);
    if (reference_ahb_hresp !== 1'b0) $display("STIMULUS cycle %0d: write %h refused", cycle, address);
    $display("STIMULUS cycle %0d: write %h = %h done", cycle, address, data);
  endtask

  task automatic enqueue(input int flow);
    enq_valid = 1'b1;
    enq_flow = 7'(flow);
    enq_desc = 48'h@DESCRIPTOR@;
    do tick(); while (reference_enq_ready !== 1'b1);
    enq_valid = 1'b0;
    $display("STIMULUS cycle %0d: enqueue flow %0d", cycle, flow);
  endtask

  // ELIGIBILITY TRACE
  int elig_most = 0;
  logic reference_moving = 1'b0;

  always @(posedge clk) begin
    int held;
    #1;
    held = 0;
    for (int index = 0; index < 32; index++) held += int'(eligible_valid(index) === 1'b1);
    if (held > elig_most) begin
      elig_most = held;
      $display("TRACE cycle %0d: the eligibility sorter of the reference holds %0d", cycle, held);
    end
    if (reference.\u_elig.move_valid === 1'b1 && !reference_moving)
      $display("TRACE cycle %0d: the reference releases flow %0d", cycle, reference.\u_elig.move_flow );
    reference_moving = reference.\u_elig.move_valid === 1'b1;
  end

`include "eligible.svh"

  string replay;
  string record;
  string scenario;
  int flows;
  int limit;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) limit = 1000;
    if ($value$plusargs("replay=%s", replay)) begin
      $readmemh(replay, vectors);
      while (last_cycle < 4095 && !$isunknown(vectors[last_cycle + 1])) last_cycle++;
      apply(0);
      while (cycle < last_cycle) begin
        @(negedge clk);
        apply(cycle);
      end
      tick(2);
      $display("RESULT none %0d %0d", cycle, unknown_points);
      $finish;
    end
    if ($value$plusargs("record=%s", record)) begin
      record_file = $fopen(record, "w");
      if (!$value$plusargs("record_until=%d", record_until)) record_until = limit;
      $fwrite(record_file, "%h\n", {1'b0, @RECORD@});
    end
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "none";
    if (!$value$plusargs("flows=%d", flows)) flows = 13;
    tick(@RESET@);
    rst_n = 1'b1;
    $display("STIMULUS cycle %0d: reset pins high", cycle);
    tick(3);
    deq_req = 1'b1;
    if (scenario == "fill") begin
      for (int flow = 0; flow < flows; flow++) ahb_write(16'h1004 + 16'(8 * flow), 32'h0000_8000);
      for (int flow = 0; flow < flows; flow++) begin
        enqueue(flow);
        enqueue(flow);
      end
    end
    while (cycle < limit) tick();
    $display("RESULT none %0d %0d", cycle, unknown_points);
    $finish;
  end
endmodule
""".replace("@DESCRIPTOR@", f"{DESCRIPTOR:012x}")


def eligible_include():
    lines = ["  function automatic logic eligible_valid(input int index);", "    case (index)"]
    for index in range(32):
        lines.append(f"      {index}: return reference.\\u_elig.entry_valid[{index}] ;")
    lines += ["      default: return 1'bx;", "    endcase", "  endfunction"]
    return "\n".join(lines) + "\n"


def simulate(args, common, folder, candidate, macro_file, plusargs, log):
    files = ([common["models"][0], macro_file] + common["models"][1:]
             + [common["simlib"], common["reference"], candidate, os.path.join(common["common"], "bench.sv")])
    listing = os.path.join(folder, log + ".f")
    with open(listing, "w") as handle:
        handle.write("\n".join([f"+incdir+{common['common']}"] + files) + "\n")
    command = fill(args.simulate, files=listing, top="bounded_bench") + " " + " ".join(plusargs)
    status, seconds = run(command, os.path.join(folder, log + ".log"), cwd=folder, timeout=args.sim_timeout)
    result = None
    if os.path.exists(os.path.join(folder, log + ".log")):
        with open(os.path.join(folder, log + ".log")) as handle:
            for line in handle:
                if line.startswith("RESULT "):
                    result = line.split()
    return status, seconds, result


# BOUNDED CHECK
MITER_SCRIPT = """read_verilog -sv {cells}
read_verilog -sv {added}
read_verilog {box}
read_verilog -icells {reference}
read_verilog {candidate}
hierarchy -check
proc
flatten reference_top candidate_top
expose -evert reference_top/t:fakeregfile_128x64 candidate_top/t:fakeregfile_128x64
delete t:$scopeinfo
opt_clean
# Every register powers up at zero in both designs: the netlist's flops hold the complement of their value
setundef -zero -init reference_top
setundef -one -init candidate_top
# Clock gates stay latches, and all flops move to one global step, two steps a clock cycle
clk2fflogic reference_top candidate_top
miter -equiv -flatten reference_top candidate_top miter
hierarchy -top miter
opt_clean
read_verilog -formal {wrapper}
hierarchy -top bounded_top
proc
memory
flatten
delete t:$scopeinfo
opt_clean
techmap
opt -fast
dffunmap
aigmap
# Bits that the reference's word cells leave unknown, such as a shift past its end, read as zero
setundef -zero
opt_clean
write_aiger -zinit -map bounded.map bounded.aig
"""


def pack(values):
    word = 0
    for name, width in FIELDS:
        word = (word << width) | (values.get(name, 0) & ((1 << width) - 1))
    return word


def wrapper(prefix, scripted, fixed):
    """The miter under a clock of two steps a cycle, the reset pins low for the first cycles, scripted inputs
    up to the prefix, and free inputs after it but for the fixed fields."""
    idle = pack(IDLE)
    mask = pack({name: 0 if name in fixed else -1 for name, _ in FIELDS})
    value = pack(fixed)
    lines = [f"module bounded_top(input [{WIDTH - 1}:0] free, output bad);",
             "  reg [15:0] step = 16'd0;",
             "  reg phase = 1'b0;",
             f"  reg [{WIDTH - 1}:0] held = {WIDTH}'d0;",
             f"  reg [{WIDTH - 1}:0] scripted;",
             "  always @($global_clock) begin",
             "    phase <= !phase;",
             "    if (step != 16'hffff) step <= step + 16'd1;",
             "    if (!phase) held <= free;",
             "  end",
             "  wire [14:0] cycle = step[15:1];",
             "  always @* begin",
             "    case (cycle)"]
    for index, word in enumerate(scripted):
        if word != idle:
            lines.append(f"      15'd{index}: scripted = {WIDTH}'h{word:x};")
    lines += [f"      default: scripted = {WIDTH}'h{idle:x};",
              "    endcase",
              "  end",
              f"  wire [{WIDTH - 1}:0] offered = phase ? held : free;",
              f"  wire [{WIDTH - 1}:0] applied = cycle >= 15'd{prefix} ? ((offered & {WIDTH}'h{mask:x}) | "
              f"{WIDTH}'h{value:x}) : scripted;",
              f"  wire reset_n = cycle >= 15'd{RESET_CYCLES};",
              "  wire trigger;",
              "  miter check ("]
    connections = ["    .in_clk(phase)", "    .in_fab_clk(phase)", "    .in_rst_n(reset_n)",
                   "    .in_fab_rst_n(reset_n)", "    .in_scan_en(1'b0)", "    .in_scan_in(16'h0)"]
    high = WIDTH
    for name, width in FIELDS:
        connections.append(f"    .\\in_{name} (applied[{high - 1}:{high - width}])")
        high -= width
    connections.append("    .trigger(trigger)")
    lines.append(",\n".join(connections))
    lines += ["  );", "  assign bad = trigger;", "endmodule"]
    return "\n".join(lines) + "\n"


def read_counterexample(folder, prefix, scripted, fixed, frame):
    """Input words of every cycle of the trace, scripted ones up to the prefix, each with the reset pin."""
    inputs = {}
    with open(os.path.join(folder, "bounded.map")) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == "input" and words[3] == "free":
                inputs[int(words[1])] = int(words[2])
    steps = {}
    with open(os.path.join(folder, "cex.txt")) as handle:
        for line in handle:
            match = re.match(r"pi(\d+)@(\d+)=([01])", line)
            if match and int(match.group(1)) in inputs and match.group(3) == "1":
                step = int(match.group(2))
                steps[step] = steps.get(step, 0) | (1 << inputs[int(match.group(1))])
    mask = pack({name: 0 if name in fixed else -1 for name, _ in FIELDS})
    value = pack(fixed)
    idle = pack(IDLE)
    words = []
    for cycle in range(frame // 2 + 2):
        if cycle < prefix:
            word = scripted[cycle] if cycle < len(scripted) else idle
        else:
            word = (steps.get(2 * cycle, 0) & mask) | value
        reset_n = 1 if cycle >= RESET_CYCLES else 0
        words.append((reset_n << WIDTH) | word)
    return words


def describe(word):
    high = WIDTH
    parts = []
    for name, width in FIELDS:
        field = (word >> (high - width)) & ((1 << width) - 1)
        high -= width
        if name in ("enq_valid", "enq_flow", "deq_req", "ahb_hsel", "ahb_haddr", "ahb_htrans", "ahb_hwrite",
                    "ahb_hwdata") or (name.endswith("rdata_out") and field):
            parts.append(f"{name}={field:x}")
    return " ".join(parts)


def bounded(args, common, entry, settings, netlist, folder):
    """The decision for one entry: 'differs' with its cycle and compare point, or why there is none."""
    report = {"depth": settings["depth"], "search_s": 0.0, "replay_s": 0.0}
    candidate = os.path.join(folder, "candidate.v")
    with open(candidate, "w") as handle:
        handle.write(rename_top(netlist, "pifo_sched", "candidate_top"))

    # SCRIPTED PREFIX
    # The fill is recorded from a run of both designs with the macros' own model, which gives the read data
    # that the memories return; the level runs have only the reset and the initialization ahead of them.
    scripted = []
    if settings["kind"] == "fill":
        record = os.path.join(folder, "prefix.hex")
        status, seconds, result = simulate(args, common, folder, candidate, MACRO_MODEL,
                                           ["+scenario=fill", f"+flows={settings['flows']}", f"+record={record}",
                                            f"+record_until={settings['prefix']}", f"+limit={settings['depth']}"],
                                           "fill")
        report["fill"] = f"{' '.join(result[1:3]) if result else 'no result'} ({seconds:.0f} s)"
        if status != 0 or result is None:
            report["verdict"] = f"NOT DECIDED: the fill run ended with {status} and {result}"
            return report
        with open(record) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if len(lines) < settings["prefix"]:
            raise Unusable(f"{record}: {len(lines)} words, fewer than the prefix of {settings['prefix']} cycles")
        # Read data of a word never written are unknown in the record; the trace gives them zero in both designs.
        scripted = []
        for number, line in enumerate(lines[:settings["prefix"]]):
            if re.search(r"[xXzZ]", line[:-16 * len(MACROS)]):
                raise Unusable(f"{record}: an unknown input in cycle {number}")
            scripted.append(int(re.sub(r"[xXzZ]", "0", line), 16) & ((1 << WIDTH) - 1))
        if report["fill"].startswith("differs") and int(result[2]) < settings["prefix"]:
            raise Unusable(f"the fill run differs at cycle {result[2]}, inside the prefix of {settings['prefix']}")

    # Free inputs that would only feed a multiplier from both sides are held: the descriptor, and the shaper's
    # read data, which no run here needs. Proving two multipliers equal at each frame is what stalls the search.
    fixed = {"enq_desc": DESCRIPTOR, "u_head.u_shaper_mem.u_macro.rdata_out": 0}
    if settings["kind"] == "level":
        # The rank-state word read for any flow is strict priority at the level, factor zero, as if FLOW_CFG had
        # been written; the box model would let the search pick words that the registers refuse. The search
        # keeps the register port and the enqueue port; dequeues and descriptor data are held, since a run to
        # the E4 write needs neither and free sorter ranks made each frame's proof take minutes.
        fixed["u_rank.u_state_mem.u_macro.rdata_out"] = (settings["level"] << 2) | 1
        fixed.update({"deq_req": 0, "deq_ready": 1})
        fixed.update({f"{macro}.rdata_out": 0 for macro in MACROS if "desc_mem" in macro})
    else:
        fixed.update({"enq_valid": 0, "ahb_hsel": 0, "ahb_htrans": 0, "ahb_hready": 1})
    with open(os.path.join(folder, "bounded_top.v"), "w") as handle:
        handle.write(wrapper(settings["prefix"], scripted, fixed))
    with open(os.path.join(folder, "bounded.ys"), "w") as handle:
        handle.write(MITER_SCRIPT.format(cells=common["models"][0], added=common["models"][1],
                                         box=os.path.join(common["common"], "macro_box.v"),
                                         reference=common["reference"], candidate=candidate,
                                         wrapper=os.path.join(folder, "bounded_top.v")))
    status, seconds = run([args.yosys, "-q", "-l", "bounded.yosys.log", "bounded.ys"],
                          os.path.join(folder, "yosys.out"), cwd=folder, timeout=args.build_timeout)
    if status != 0 or not os.path.exists(os.path.join(folder, "bounded.aig")):
        report["verdict"] = f"NOT DECIDED: the miter was not built (exit {status}), see {folder}/bounded.yosys.log"
        return report

    # SEARCH
    frames = 2 * settings["depth"]
    script = (f"read_aiger bounded.aig; bmc3 -F {frames} -T {args.bmc_seconds} -v; "
              "write_cex -n cex.txt")
    status, seconds = run([args.abc, "-c", script], os.path.join(folder, "bmc.log"), cwd=folder,
                          timeout=args.bmc_seconds + 600)
    report["search_s"] = seconds
    with open(os.path.join(folder, "bmc.log")) as handle:
        text = handle.read()
    found = re.search(r"Output 0 of miter \S+ was asserted in frame (\d+)", text)
    if status != 0 or not found:
        clear = re.search(r"No output asserted in (\d+) frames", text)
        cycles = int(clear.group(1)) // 2 if clear else 0
        why = "its time limit" if "Resource limit reached" in text else f"exit {status}"
        if clear and int(clear.group(1)) >= frames:
            why = "the bound"
        report["verdict"] = (f"NOT DECIDED: no difference in the first {cycles} of {settings['depth']} cycles; "
                             f"the search ended at {why}")
        return report
    frame = int(found.group(1))
    report["frame"] = frame

    # REPLAY
    # The trace is replayed from power-up with every register unknown and the macros cut at their pins. Only a
    # compare point that is known and different in both designs decides.
    words = read_counterexample(folder, settings["prefix"], scripted, fixed, frame)
    with open(os.path.join(folder, "trace.hex"), "w") as handle:
        handle.write("".join(f"{word:x}\n" for word in words))
    with open(os.path.join(folder, "trace.txt"), "w") as handle:
        for cycle, word in enumerate(words[settings["prefix"] - 2:], settings["prefix"] - 2):
            handle.write(f"cycle {cycle}: rst_n={word >> WIDTH} {describe(word & ((1 << WIDTH) - 1))}\n")
    status, seconds, result = simulate(args, common, folder, candidate,
                                       os.path.join(common["common"], "macro_replay.sv"),
                                       [f"+replay={os.path.join(folder, 'trace.hex')}"], "replay")
    report["replay_s"] = seconds
    if status != 0 or result is None or result[1] != "differs":
        report["verdict"] = (f"NOT DECIDED: the search found a trace to frame {frame}, but its replay ended "
                             f"with {status} and {result}")
        return report
    report["cycle"] = int(result[2])
    report["point"] = result[3]
    report["verdict"] = "differs"
    return report


def main():
    parser = argparse.ArgumentParser(description="Decide the listed misses of the tied-pin test by bounded checks "
                                                 "from reset, each trace replayed in simulation.")
    parser.add_argument("--list", required=True, help="the tied-pin list, which must hold every entry decided here")
    parser.add_argument("--job", required=True, help="a prepared check folder with in/reference.v and in/netlist.v")
    parser.add_argument("--work", required=True, help="an own folder, emptied first")
    parser.add_argument("--cell-models", required=True, help="command that writes the cells' models to {out}")
    parser.add_argument("--simulate", required=True, help="simulator command line with {files} and {top}")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--entry", action="append", help="only these entries, as in the list")
    parser.add_argument("--untied", action="store_true", help="check the netlist as it is, which must fail")
    parser.add_argument("--bmc-seconds", type=int, default=1800, help="time limit of each search")
    parser.add_argument("--build-timeout", type=int, default=1800, help="time limit of each miter build")
    parser.add_argument("--sim-timeout", type=int, default=1200, help="time limit of each simulation")
    args = parser.parse_args()

    try:
        listed = {f"{instance}/{pin} {value}" for instance, pin, value in mutants.read_list(args.list)}
        missing = sorted(set(ENTRIES) - listed)
        if missing:
            raise Unusable(f"{args.list} lacks {', '.join(missing)}")
        chosen = args.entry or list(ENTRIES)
        unknown = [entry for entry in chosen if entry not in ENTRIES]
        if unknown:
            raise Unusable(f"no bounded run for {', '.join(unknown)}")
        for tool in (args.yosys, args.abc):
            if not shutil.which(tool):
                raise Unusable(f"{tool} is not on the path")
        shutil.rmtree(args.work, ignore_errors=True)
        work = os.path.realpath(args.work)
        os.makedirs(work)
        common = prepare_common(args, work)
    except (Unusable, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL bounded: {error}")
        return 1

    failed = 0
    for number, entry in enumerate(chosen, 1):
        instance_pin, value = entry.split()
        instance, pin = instance_pin.rsplit("/", 1)
        folder = os.path.join(work, f"b{number:02d}")
        os.makedirs(folder)
        began = time.time()
        try:
            netlist = common["netlist"] if args.untied else mutants.tie_pin(common["netlist"], instance, pin, value)
            report = bounded(args, common, entry, ENTRIES[entry], netlist, folder)
        except (Unusable, mutants.Unusable, OSError) as error:
            report = {"verdict": f"NOT DECIDED: {error}", "depth": ENTRIES[entry]["depth"]}
        seconds = time.time() - began
        times = (f"search {report.get('search_s', 0):.0f} s, replay {report.get('replay_s', 0):.0f} s, "
                 f"all {seconds:.0f} s")
        if report["verdict"] == "differs":
            print(f"b{number:02d} {entry}: differs at cycle {report['cycle']} ({report['point']}); the search "
                  f"found it at frame {report['frame']} of {2 * report['depth']} (two frames a cycle); {times}",
                  flush=True)
        else:
            failed += 1
            print(f"b{number:02d} {entry}: {report['verdict']}; {times}", flush=True)
        if "fill" in report:
            print(f"    fill run with the macros' model: {report['fill']}", flush=True)

    print(f"{len(chosen) - failed} of {len(chosen)} entries end in a found difference")
    if failed:
        print(f"FAIL bounded: {failed} not decided as a difference, logs in {args.work}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
