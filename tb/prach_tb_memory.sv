// ----------------------------------------------------------------------------
// prach_tb_memory.sv  Memory faults placed by the bench
// ----------------------------------------------------------------------------
// Each bench model includes this file, and the bench lists it too: the guard
// keeps one copy in whichever order a tool reads them.
`ifndef PRACH_TB_MEMORY_SV
`define PRACH_TB_MEMORY_SV
`timescale 1ns/1ps

// The bench models of tb/models read these settings. Each partition holds at
// most one fault, in the macro whose wrapper instance is named in `macro`.
package prach_tb_memory;

  typedef enum int {FAULT_NONE, FAULT_STUCK_0, FAULT_STUCK_1, FAULT_COUPLING} fault_kind_t;

  // ==========================================================================
  // Settings of the bench
  // ==========================================================================
  // A stuck fault holds bit `bit_index` of word `word` at its value on every
  // read. A coupling fault clears that bit of word `victim` whenever a write
  // raises it in word `word`.
  fault_kind_t kind      [8] = '{default: FAULT_NONE};
  string       macro     [8] = '{default: ""};
  int          word      [8] = '{default: 0};
  int          victim    [8] = '{default: 0};
  int          bit_index [8] = '{default: 0};

  // Raised by the bench after each change; the models take a new setting at
  // their next clock edge.
  int          setting   = 0;

  // Models inside a partition, counted at time zero
  int          models    = 0;

  // ==========================================================================
  // Lookup by instance path
  // ==========================================================================
  function automatic bit holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Partition number from the first u_corrN of the path, -1 outside one.
  // The partition-alone bench's dut counts as partition 0.
  function automatic int partition_of(string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_corr" && path[i + 6] >= "0" && path[i + 6] <= "7")
        return path[i + 6] - "0";
    if (holds(path, "prach_corr_tb.dut."))
      return 0;
    return -1;
  endfunction

  function automatic int attach(string path);
    int partition = partition_of(path);
    if (partition >= 0)
      models++;
    return partition;
  endfunction

  function automatic bit selects(string path, int partition);
    return partition >= 0 && kind[partition] != FAULT_NONE && macro[partition] != "" &&
           holds(path, macro[partition]);
  endfunction

endpackage

`endif
