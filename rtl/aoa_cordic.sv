// Iterative CORDIC, one micro-rotation a cycle, with a main and a slave vector.
// Vectoring drives the main vector onto the x axis and turns the slave vector by
// the same micro-rotations, so a slave that starts at (1/K, 0) ends at the unit
// vector of minus the main vector's angle. Rotation turns the slave by the angle
// in z. The sequencer loads, steps and reads the registers, and gives the main
// vector, the slave vector and the angle table their own copy of the iteration, so
// that no one select register drives all four shifters.
module aoa_cordic (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               load_main,
  input  logic [29:0]        x_load,
  input  logic [29:0]        y_load,
  input  logic               load_slave,
  input  logic [20:0]        u_load,
  input  logic               clear_angle,
  input  logic               step_main,
  input  logic               step_slave,
  input  logic               step_angle,
  input  logic               rotate_mode,
  input  logic [3:0]         main_iteration,
  input  logic [3:0]         slave_iteration,
  input  logic [3:0]         angle_iteration,
  output logic signed [29:0] x,
  output logic signed [20:0] u,
  output logic signed [20:0] v
);

  logic signed [29:0] y;
  logic signed [20:0] z;
  logic               main_clk;
  logic               slave_clk;
  logic               angle_clk;

  aoa_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (load_main | step_main),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  aoa_clock_gate u_slave_gate (
    .clk      (clk),
    .enable   (load_slave | step_slave),
    .scan_en  (scan_en),
    .gated_clk(slave_clk)
  );

  aoa_clock_gate u_angle_gate (
    .clk      (clk),
    .enable   (clear_angle | step_angle),
    .scan_en  (scan_en),
    .gated_clk(angle_clk)
  );

  // micro-rotation direction: toward y = 0, or toward z = 0 in rotation
  // The main vector only ever steps in vectoring, so its direction skips the mode
  // select and the sign of y goes straight to its adders.
  logic main_clockwise;
  logic clockwise;

  assign main_clockwise = ~y[29];
  assign clockwise = rotate_mode ? z[20] : ~y[29];

  // arctangent tables in units of 2^-18 and 2^-19 rad
  logic [19:0] atan_vector;
  logic [19:0] atan_rotate;

  always_comb begin
    case (angle_iteration)
      4'd0:    atan_vector = 20'd205887;
      4'd1:    atan_vector = 20'd121542;
      4'd2:    atan_vector = 20'd64220;
      4'd3:    atan_vector = 20'd32599;
      4'd4:    atan_vector = 20'd16363;
      4'd5:    atan_vector = 20'd8189;
      4'd6:    atan_vector = 20'd4096;
      4'd7:    atan_vector = 20'd2048;
      4'd8:    atan_vector = 20'd1024;
      4'd9:    atan_vector = 20'd512;
      4'd10:   atan_vector = 20'd256;
      4'd11:   atan_vector = 20'd128;
      4'd12:   atan_vector = 20'd64;
      4'd13:   atan_vector = 20'd32;
      4'd14:   atan_vector = 20'd16;
      default: atan_vector = 20'd8;
    endcase
  end

  always_comb begin
    case (angle_iteration)
      4'd0:    atan_rotate = 20'd411775;
      4'd1:    atan_rotate = 20'd243085;
      4'd2:    atan_rotate = 20'd128439;
      4'd3:    atan_rotate = 20'd65198;
      4'd4:    atan_rotate = 20'd32725;
      4'd5:    atan_rotate = 20'd16379;
      4'd6:    atan_rotate = 20'd8191;
      4'd7:    atan_rotate = 20'd4096;
      4'd8:    atan_rotate = 20'd2048;
      4'd9:    atan_rotate = 20'd1024;
      4'd10:   atan_rotate = 20'd512;
      4'd11:   atan_rotate = 20'd256;
      4'd12:   atan_rotate = 20'd128;
      4'd13:   atan_rotate = 20'd64;
      4'd14:   atan_rotate = 20'd32;
      default: atan_rotate = 20'd16;
    endcase
  end

  // shifted terms
  logic signed [29:0] x_shifted;
  logic signed [29:0] y_shifted;
  logic signed [20:0] u_shifted;
  logic signed [20:0] v_shifted;
  logic signed [20:0] angle;

  assign x_shifted = x >>> main_iteration;
  assign y_shifted = y >>> main_iteration;
  assign u_shifted = u >>> slave_iteration;
  assign v_shifted = v >>> slave_iteration;
  assign angle = $signed({1'b0, rotate_mode ? atan_rotate : atan_vector});

  // main vector
  always_ff @(posedge main_clk) begin
    if (load_main) begin
      x <= x_load;
      y <= y_load;
    end else if (main_clockwise) begin
      x <= x + y_shifted;
      y <= y - x_shifted;
    end else begin
      x <= x - y_shifted;
      y <= y + x_shifted;
    end
  end

  // slave vector
  always_ff @(posedge slave_clk) begin
    if (load_slave) begin
      u <= u_load;
      v <= 21'd0;
    end else if (clockwise) begin
      u <= u + v_shifted;
      v <= v - u_shifted;
    end else begin
      u <= u - v_shifted;
      v <= v + u_shifted;
    end
  end

  // angle
  always_ff @(posedge angle_clk) begin
    if (clear_angle) begin
      z <= 21'd0;
    end else if (clockwise) begin
      z <= z + angle;
    end else begin
      z <= z - angle;
    end
  end

endmodule
