// Transform butterfly, first half

module transform_butterfly
(
  input  logic signed [21:0] x0,
  input  logic signed [21:0] x1,
  input  logic signed [21:0] x2,
  input  logic signed [21:0] x3,
  output logic signed [26:0] z0,
  output logic signed [26:0] z1,
  output logic signed [26:0] z2,
  output logic signed [26:0] z3
);

  logic signed [26:0] sum;
  logic signed [26:0] difference;
  logic signed [26:0] odd1;
  logic signed [26:0] odd3;

  assign sum        = 27'(x0) + 27'(x2);
  assign difference = 27'(x0) - 27'(x2);
  assign odd1       = 27'(x1);
  assign odd3       = 27'(x3);

  // Multiply by 13, 7 and 17 with shifts and adds
  assign z0 = (sum <<< 3) + (sum <<< 2) + sum;
  assign z1 = (difference <<< 3) + (difference <<< 2) + difference;
  assign z2 = (odd1 <<< 3) - odd1 - (odd3 <<< 4) - odd3;
  assign z3 = (odd1 <<< 4) + odd1 + (odd3 <<< 3) - odd3;

endmodule
