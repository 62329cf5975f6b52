// Power and fit of one reported bearing, on one shift-add multiplier and one
// restoring divider. We form D = N * n and then W = sum lambda_v * s_v a multiplier
// bit at a time, shifting the product right past a fixed addend, so the adder is 28
// bits wide. The leading 24 bits of each are divided for the power mantissa, and a
// second division gives the fit. A report takes about 160 cycles.
module aoa_music_power (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [18:0] norm,
  input  logic [26:0] projection,
  input  logic [24:0] square [3],
  input  logic [23:0] value [3],
  input  logic [23:0] count,
  input  logic signed [6:0] scale,

  output logic        done,
  output logic [7:0]  exponent,
  output logic [15:0] mantissa,
  output logic [15:0] fit
);

  localparam int TOP_BITS = 24;
  localparam logic [9:0] POWER_BIAS = 10'd135;

  typedef enum logic [3:0] {
    IDLE,
    DENOMINATOR,
    DENOMINATOR_NORMALIZE,
    WEIGHTED,
    WEIGHTED_NORMALIZE,
    POWER_DIVIDE,
    FIT_DIVIDE,
    FINISH
  } state_t;

  state_t                state;
  logic [4:0]            step;
  logic [1:0]            term;
  logic [27:0]           high;
  logic [23:0]           low;
  logic [51:0]           product;
  logic [5:0]            lead;
  logic [TOP_BITS-1:0]   denominator_top;
  logic [5:0]            denominator_lead;
  logic [5:0]            weighted_lead;
  logic                  weighted_zero;
  logic [24:0]           remainder;
  logic [23:0]           divisor;
  logic [15:0]           dividend_low;
  logic [15:0]           quotient;

  logic                  add_norm;
  logic [2:0]            add_square;
  logic                  add_norm_next;
  logic [2:0]            add_square_next;
  logic                  weighted_next;
  logic [1:0]            term_next;
  logic [4:0]            step_next;
  logic [24:0]           addend;
  logic [27:0]           sum;
  logic [24:0]           shifted;
  logic [24:0]           difference;
  logic                  fits;
  logic                  normalized;
  logic                  product_zero;
  logic                  byte_clear;
  logic [23:0]           count_used;
  logic                  working;
  logic                  work_clk;
  logic                  control_load;
  logic                  control_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]            exponent_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:0]           compare;

  assign count_used   = (count == 24'd0) ? 24'd1 : count;
  assign product      = {high, low};
  assign product_zero = (product == '0);
  assign normalized   = product[51] | product_zero;
  assign byte_clear   = (product[51 -: 8] == 8'd0);

  // Addend selects, decoded a cycle ahead: N where the next bit of n is set, and
  // s_v where the next bit of lambda_v is set. n's bits leave through low for D,
  // and the eigenvalues are read bit by bit for W, one term a cycle.
  assign weighted_next = ((state == DENOMINATOR_NORMALIZE) & normalized) |
                         ((state == WEIGHTED) & ~((term == 2'd2) & (step == 5'd23)));
  assign term_next     = ((state != WEIGHTED) | (term == 2'd2)) ? 2'd0 : term + 2'd1;
  assign step_next     = (state != WEIGHTED) ? 5'd0 : (term == 2'd2) ? step + 5'd1 : step;
  assign add_norm_next = ((state == IDLE) & start & count_used[0]) |
                         ((state == DENOMINATOR) & (step != 5'd23) & low[1]);

  // step_next stops at 23 wherever weighted_next is set, so the eight bits above
  // each eigenvalue are padding that no select reads
  for (genvar v = 0; v < 3; v++) begin : g_add_square
    logic [31:0] value_bits;

    assign value_bits         = {8'd0, value[v]};
    assign add_square_next[v] = weighted_next & (term_next == 2'(v)) & value_bits[step_next];
  end

  assign addend = ({25{add_norm}} & 25'(norm)) | ({25{add_square[0]}} & square[0]) |
                  ({25{add_square[1]}} & square[1]) | ({25{add_square[2]}} & square[2]);
  assign sum    = high + 28'(addend);

  // divider step
  assign shifted    = (step == 5'd0) ? remainder : {remainder[23:0], dividend_low[15]};
  assign compare    = {1'b0, shifted} - {2'b0, divisor};
  assign difference = compare[24:0];
  assign fits       = ~compare[25];

  // control
  assign control_load = working | done | ~rst_n;

  aoa_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (control_load),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= 5'd0;
      term       <= 2'd0;
      done       <= 1'b0;
      add_norm   <= 1'b0;
      add_square <= 3'd0;
    end else begin
      done       <= 1'b0;
      add_norm   <= add_norm_next;
      add_square <= add_square_next;
      case (state)
        IDLE: begin
          step <= 5'd0;
          term <= 2'd0;
          if (start) begin
            state <= DENOMINATOR;
          end
        end
        DENOMINATOR: begin
          step <= step + 5'd1;
          if (step == 5'd23) begin
            state <= DENOMINATOR_NORMALIZE;
          end
        end
        DENOMINATOR_NORMALIZE: begin
          if (normalized) begin
            state <= WEIGHTED;
            step  <= 5'd0;
          end
        end
        WEIGHTED: begin
          term <= term + 2'd1;
          if (term == 2'd2) begin
            term <= 2'd0;
            step <= step + 5'd1;
            if (step == 5'd23) begin
              state <= WEIGHTED_NORMALIZE;
            end
          end
        end
        WEIGHTED_NORMALIZE: begin
          if (normalized) begin
            state <= POWER_DIVIDE;
            step  <= 5'd0;
          end
        end
        POWER_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            state <= FIT_DIVIDE;
            step  <= 5'd0;
          end
        end
        FIT_DIVIDE: begin
          step <= step + 5'd1;
          if (step == 5'd16) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          done  <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath
  assign working = (state != IDLE) | start;

  aoa_clock_gate u_work_gate (
    .clk       (clk),
    .enable    (working),
    .scan_en   (scan_en),
    .gated_clk (work_clk)
  );

  always_ff @(posedge work_clk) begin
    case (state)
      IDLE: begin
        high <= 28'd0;
        low  <= count_used;
        lead <= 6'd51;
      end

      DENOMINATOR: begin
        high <= {1'b0, sum[27:1]};
        low  <= {sum[0], low[23:1]};
      end

      WEIGHTED: begin
        if (term == 2'd2) begin
          high <= {1'b0, sum[27:1]};
          low  <= {sum[0], low[23:1]};
        end else begin
          high <= sum;
        end
      end

      DENOMINATOR_NORMALIZE, WEIGHTED_NORMALIZE: begin
        if (!normalized) begin
          if (byte_clear) begin
            {high, low} <= {product[43:0], 8'd0};
            lead        <= lead - 6'd8;
          end else begin
            {high, low} <= {product[50:0], 1'b0};
            lead        <= lead - 6'd1;
          end
        end else if (state == DENOMINATOR_NORMALIZE) begin
          denominator_top  <= high[27:4];
          denominator_lead <= lead;
          high             <= 28'd0;
          low              <= 24'd0;
          lead             <= 6'd51;
        end else begin
          weighted_lead <= lead;
          weighted_zero <= product_zero;
          remainder     <= {1'b0, high[27:4]};
          divisor       <= denominator_top;
          dividend_low  <= 16'd0;
        end
      end

      POWER_DIVIDE, FIT_DIVIDE: begin
        remainder <= fits ? difference : shifted;
        if (step != 5'd0) begin
          dividend_low <= {dividend_low[14:0], 1'b0};
        end
        quotient <= {quotient[14:0], fits};
        if (state == POWER_DIVIDE && step == 5'd16) begin
          if (weighted_zero) begin
            mantissa <= 16'd0;
          end else if (quotient[15]) begin
            mantissa <= quotient[15:0];
          end else begin
            mantissa <= {quotient[14:0], fits};
          end
          exponent_sum <= POWER_BIAS - (quotient[15] ? 10'd15 : 10'd16) + 10'(weighted_lead) - 10'(denominator_lead) + 10'(scale);
          remainder    <= {2'd0, projection[26:4]};
          divisor      <= 24'(norm);
          dividend_low <= {projection[3:0], 12'd0};
        end
        if (state == FIT_DIVIDE && step == 5'd16) begin
          fit <= quotient[15] ? 16'hFFFF : {quotient[14:0], fits};
        end
      end

      default: begin
      end
    endcase
  end

  // The sum lies between 14 and 233 for every input, so its top bits are always zero.
  assign exponent = weighted_zero ? 8'd0 : exponent_sum[7:0];

endmodule
