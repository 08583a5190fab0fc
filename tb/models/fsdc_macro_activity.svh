// ----------------------------------------------------------------------
// fsdc_macro_activity.svh
// SRAM access counter shared by the macro models
// ----------------------------------------------------------------------

`ifndef FSDC_MACRO_ACTIVITY_SVH
`define FSDC_MACRO_ACTIVITY_SVH

package fsdc_macro_activity;

  // Clock edges, over all macros, at which a macro saw any enable high.
  // Readers take differences, because a gate-level start may fill it at random.
  longint unsigned accesses = 0;

  function automatic void count();
    accesses++;
  endfunction

  // Clock edges at which a macro saw A_MEN, A_WEN and A_REN high together,
  // a write-through, which the wrappers never ask for.
  longint unsigned write_throughs = 0;

  function automatic void count_write_through();
    write_throughs++;
  endfunction

endpackage

`endif
