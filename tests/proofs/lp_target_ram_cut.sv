module target_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write_enable,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The target half and its clock gate are cut out. Its read data reaches only the cost array and the blending
  // datapath, never a control decision, so the proof script ties it to zero.

endmodule
