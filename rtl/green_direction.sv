// Green candidate and inverse-energy weight of one direction of the first pass.
module green_direction #(
  parameter int DIR = 0                   // 0..7: N, S, E, W, NE, SW, NW, SE
) (
  input  logic               clk,
  input  logic [299:0]       win,         // at t+3
  input  logic signed [13:0] energy_bias, // 8 - t1, at t+4
  output logic [11:0]        green,       // at t+6
  output logic [12:0]        weight       // at t+6
);

  // DIRECTION
  localparam int UY = (DIR == 0 || DIR == 4 || DIR == 6) ? -1 : (DIR == 1 || DIR == 5 || DIR == 7) ? 1 : 0;
  localparam int UX = (DIR == 2 || DIR == 4 || DIR == 7) ? 1 : (DIR == 3 || DIR == 5 || DIR == 6) ? -1 : 0;
  localparam bit DIAGONAL = DIR >= 4;

  function automatic int site(int dy, int dx);
    return 12 * ((dy + 2) * 5 + dx + 2);
  endfunction

  // WINDOW TAPS
  logic [11:0] center;
  logic [11:0] near;                      // P(u)
  logic [11:0] back;                      // P(-u)
  logic [11:0] far;                       // P(2u)

  assign center      = win[site(0, 0) +: 12];
  assign near        = win[site(UY, UX) +: 12];
  assign back        = win[site(-UY, -UX) +: 12];
  assign far         = win[site(2 * UY, 2 * UX) +: 12];

  // STAGE 1: GRADIENTS AND RAW CANDIDATE
  logic signed [12:0] gradient;
  logic signed [12:0] curvature;
  logic [11:0]        base;

  assign gradient  = {1'b0, near} - {1'b0, back};
  assign curvature = {1'b0, center} - {1'b0, far};

  if (DIAGONAL) begin : g_diagonal
    logic [12:0] pair;                    // P(uy,0) + P(0,ux) + 1
    assign pair = 13'(win[site(UY, 0) +: 12]) + 13'(win[site(0, UX) +: 12]) + 13'd1;
    assign base = pair[12:1];
  end else begin : g_orthogonal
    assign base = near;
  end

  logic [11:0]        gradient_size_1;
  logic [11:0]        curvature_size_1;
  logic signed [13:0] candidate_1;

  always_ff @(posedge clk) begin
    gradient_size_1  <= gradient[12] ? 12'(-gradient) : gradient[11:0];
    curvature_size_1 <= curvature[12] ? 12'(-curvature) : curvature[11:0];
    candidate_1      <= {2'b00, base} + 14'(curvature >>> 1);
  end

  // STAGE 2: ENERGY AND CLIP
  // Energies at or below the threshold all map to x = 8.
  logic signed [14:0] energy;
  logic [13:0]        energy_2;
  logic [11:0]        green_2;

  assign energy = 15'(gradient_size_1) + 15'(curvature_size_1) + 15'(energy_bias);

  always_ff @(posedge clk) begin
    if (energy[14] || energy[13:3] == '0) begin
      energy_2 <= 14'd8;
    end else begin
      energy_2 <= energy[13:0];
    end
    if (candidate_1[13]) begin
      green_2 <= 12'd0;
    end else if (candidate_1[12]) begin
      green_2 <= 12'd4095;
    end else begin
      green_2 <= candidate_1[11:0];
    end
  end

  // STAGE 3: WEIGHT
  logic [12:0] weight_3;

  weight_recip u_weight_recip (
    .x (energy_2),
    .w (weight_3)
  );

  always_ff @(posedge clk) begin
    weight <= weight_3;
    green  <= green_2;
  end

endmodule
