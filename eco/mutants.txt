# RELEASE 1.2, QUEUED

mutant queued-stages-removed
file rtl/pifo_csr.sv
catch +test=registers | QUEUED, hand-over step
<<<
      queued = queued + QUEUED_BITS'(rank_stage_held[stage]);
===
>>>

mutant queued-port-register-removed
file rtl/pifo_rank.sv
catch +test=registers | QUEUED, hand-over step
<<<
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
===
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, 1'b0};
>>>

mutant queued-e4-removed
file rtl/pifo_rank.sv
catch +test=registers | QUEUED, hand-over step
<<<
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
===
  assign stage_held = {1'b0, s3_valid, s2_valid, s1_valid, s0_valid};
>>>

mutant queued-drop-counted-at-e4
file rtl/pifo_rank.sv
catch +test=registers | QUEUED, drop step
<<<
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
===
  assign stage_held = {s4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
>>>

mutant queued-drop-not-counted-in-e3
file rtl/pifo_rank.sv
catch +test=registers | QUEUED, drop step
<<<
  assign stage_held = {e4_valid, s3_valid, s2_valid, s1_valid, s0_valid};
===
  assign stage_held = {e4_valid, s3_valid & ~s3_drop, s2_valid, s1_valid, s0_valid};
>>>

mutant queued-10-bits
file rtl/pifo_csr.sv
catch +test=registers | QUEUED, every ring full
<<<
  localparam int          QUEUED_BITS        = 12;
===
  localparam int          QUEUED_BITS        = 10;
>>>

mutant queued-stages-unconnected
file rtl/pifo_sched.sv
catch +test=registers | QUEUED, hand-over step
<<<
    .rank_stage_held        (rank_stage_held)
===
    .rank_stage_held        ('0)
>>>

# RELEASE 1.3, READ-ONLY WRITES REFUSED

mutant refusal-removed
file rtl/pifo_csr.sv
catch +test=registers | AHB: register write of 00000000 at 0000 size 2 gave OKAY
catch +test=resets | core reset alone, first access after the reset write of 03fffff0 at 0010 size 2 gave OKAY
<<<
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
===
      refused = ~register_known;
>>>

mutant refusal-level-edf
file rtl/pifo_csr.sv
catch +test=registers | write of ffffffff at 0008 size 2 gave ERROR
<<<
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
===
      refused = ~register_known | access_write;
>>>

mutant refusal-reads
file rtl/pifo_csr.sv
catch +test=registers | AHB: register read 00000000 at 0004 size 2 gave ERROR
<<<
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
===
      refused = ~register_known | (register_index != REG_LEVEL_EDF);
>>>

mutant refusal-id-status-open
file rtl/pifo_csr.sv
catch +test=registers | AHB: register write of 00000000 at 0000 size 2 gave OKAY
<<<
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
===
      refused = ~register_known | (access_write & (register_index > REG_LEVEL_EDF));
>>>

mutant refusal-queued-open
file rtl/pifo_csr.sv
catch +test=registers | AHB: register write of ffffffff at 0028 size 2 gave OKAY
<<<
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF));
===
      refused = ~register_known | (access_write & (register_index != REG_LEVEL_EDF) & (register_index != REG_QUEUED));
>>>

mutant id-release-1.2
file rtl/pifo_csr.sv
catch +test=registers | ID: register 0000 reads 50460101, expected 50460102
<<<
  localparam logic [31:0] ID_VALUE   = 32'h5046_0102;
===
  localparam logic [31:0] ID_VALUE   = 32'h5046_0101;
>>>
