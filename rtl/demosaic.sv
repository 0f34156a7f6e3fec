// Directional-weighting Bayer demosaic engine, top level.
module demosaic #(
  parameter int DIRECTIONS = 8
) (
  input  logic        clk,
  input  logic        rst_n,

  // PIXEL INPUT (west)
  input  logic [11:0] pix_data,
  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic        pix_eol,

  // RGB OUTPUT (east)
  output logic [35:0] rgb_data,
  output logic        rgb_valid,
  output logic        rgb_sof,
  output logic        rgb_eol,

  // REGISTER PORT (north)
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // TEST (south)
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  output logic        mbist_done,
  output logic        mbist_fail
);

endmodule
