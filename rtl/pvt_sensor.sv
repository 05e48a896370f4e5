// Sensor macro stub

module pvt_sensor (
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  sel,
  output logic [11:0] result,
  output logic        valid,
  output logic        alarm
);

endmodule
