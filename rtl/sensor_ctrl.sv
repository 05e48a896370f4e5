// Sensor controller

module sensor_ctrl (
  input  logic        clk_sns,
  input  logic        rst_sns,
  input  logic        req_valid,
  input  logic [1:0]  req_sel,
  output logic        req_done,
  output logic [11:0] result,
  output logic        pvt_start,
  output logic [1:0]  pvt_sel,
  input  logic [11:0] pvt_result,
  input  logic        pvt_valid,
  input  logic        pvt_alarm,
  output logic        alarm
);

  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    CONVERT
  } state_t;

  state_t     state;
  logic [1:0] selection;
  logic       abandoned;
  logic       valid_previous;
  logic       valid_rise;
  logic       alarm_retimed;

  // Detect the rise of valid
  assign valid_rise = pvt_valid && !valid_previous;

  always_ff @(posedge clk_sns) begin
    valid_previous <= pvt_valid;
  end

  // Run one conversion per request. A conversion whose request is withdrawn still
  // runs to its end unanswered, so its result is never taken for a later request.
  always_ff @(posedge clk_sns) begin
    if (rst_sns) begin
      state <= IDLE;
      selection <= 2'd0;
      abandoned <= 1'b0;
      req_done <= 1'b0;
    end else begin
      req_done <= 1'b0;
      case (state)
        IDLE: begin
          if (req_valid && !req_done) begin
            state <= LAUNCH;
            selection <= req_sel;
            abandoned <= 1'b0;
          end
        end
        LAUNCH: begin
          state <= CONVERT;
          if (!req_valid)
            abandoned <= 1'b1;
        end
        default: begin
          if (!req_valid)
            abandoned <= 1'b1;
          if (valid_rise) begin
            state <= IDLE;
            result <= pvt_result;
            req_done <= req_valid && !abandoned;
          end
        end
      endcase
    end
  end

  // Launch start and select on the falling edge to meet the sensor's hold by half a period
  always_ff @(negedge clk_sns) begin
    if (rst_sns) begin
      pvt_start <= 1'b0;
      pvt_sel <= 2'd0;
    end else begin
      pvt_start <= (state == LAUNCH);
      pvt_sel <= selection;
    end
  end

  // Retime the alarm
  always_ff @(posedge clk_sns) begin
    if (rst_sns) begin
      alarm_retimed <= 1'b0;
      alarm <= 1'b0;
    end else begin
      alarm_retimed <= pvt_alarm;
      alarm <= alarm_retimed;
    end
  end

endmodule
