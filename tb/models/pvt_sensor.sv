// Sensor macro model

`timescale 1ns/1ps

module pvt_sensor (
  input  logic        clk,
  input  logic        start,
  input  logic [1:0]  sel,
  output logic [11:0] result,
  output logic        valid,
  output logic        alarm
);
  import galax_harq_tb_pkg::*;

  int         countdown = 0;
  logic       last_start = 1'b0;
  logic [1:0] selected = '0;

  always @(posedge clk) begin
    valid <= 1'b0;
    alarm <= sensor_alarm;

    // Start on a rising start, restarting any conversion in progress
    if (start === 1'b1 && last_start !== 1'b1) begin
      selected = sel;
      countdown = (sensor_latency > 0) ? sensor_latency : 1;
      sensor_starts++;
    end else if (countdown > 0) begin
      countdown--;
      if (countdown == 0) begin
        result <= sensor_result[selected];
        valid <= 1'b1;
      end
    end
    last_start = start;
  end

endmodule
