module motion_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [33:0] write_data,
  output logic [33:0] read_data
);

  // The bank and its clock gate are cut out of the proofs, whose script drives read_data from the miter.

endmodule
