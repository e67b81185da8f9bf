// Register interface revision 3's changed register inputs, from revision 2's next states.
module lce_eco_spare_logic (
  input  logic [11:2] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic        apb_pwdata_0,
  input  logic        apb_pready,       // register output
  input  logic        apb_pslverr,      // register output
  input  logic        failed,           // the new register's output
  input  logic        pslverr_next,     // release 1.4's next state
  input  logic        prdata_0_next,    // release 1.4's next state
  output logic        pslverr_next_eco,
  output logic        prdata_0_next_eco,
  output logic        failed_next
);

  // DECODES
  logic upper_zero;
  logic index_id;
  logic index_apb_error;

  assign upper_zero = apb_paddr[11:6] == 6'd0;
  assign index_id = upper_zero && apb_paddr[5:2] == 4'd0;
  assign index_apb_error = upper_zero && apb_paddr[5:2] == 4'd10;

  // TRANSFER PHASES
  logic read_start;
  logic clear;

  assign read_start = apb_psel && !apb_pready && !apb_pwrite;
  assign clear = apb_psel && apb_penable && apb_pready && apb_pwrite && index_apb_error && apb_pwdata_0;

  // NEXT STATES
  assign pslverr_next_eco = pslverr_next && !index_apb_error;
  assign prdata_0_next_eco = prdata_0_next || read_start && (index_id || index_apb_error && failed);
  assign failed_next = apb_psel && apb_penable && apb_pslverr || failed && !clear;

endmodule
