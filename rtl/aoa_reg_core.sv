// Control and status registers on core_clk.
// An access starts when the synchronized request rises while the block is ready.
// Plain registers answer in the next cycle. COV_I, TABLE_DATA and MAN_DATA_HI first
// run a request and done exchange with the unit that owns the data, and answer
// after its done pulse. done stays high until the request falls, and busy covers
// the whole access, from its start until done falls.
module aoa_reg_core #(
  parameter int NUM_LANES = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // register port
  input  logic        req,
  input  logic        write,
  input  logic [11:0] addr,
  input  logic [31:0] wdata,
  output logic        done,
  output logic [31:0] rdata,
  output logic        ready,
  output logic        busy,

  // control
  input  logic        clear_busy,
  output logic        engine_enable,
  output logic        manifold_valid,
  output logic [23:0] min_count,
  output logic [3:0]  max_sweeps,
  output logic [31:0] off_threshold,
  output logic [11:0] source_threshold,
  output logic [23:0] cal_reference,
  output logic [4:0]  cal_shift,
  output logic        cal_hold,

  // calibration coefficients
  output logic        coef_write,
  output logic [2:0]  coef_index,
  output logic [31:0] coef_wdata,
  output logic [2:0]  coef_read_index,
  input  logic [31:0] coef_rdata,

  // covariance and table reads
  output logic        cov_read_req,
  output logic [6:0]  cov_read_cell,
  output logic [5:0]  cov_read_entry,
  input  logic        cov_read_done,
  input  logic [63:0] cov_read_data,
  output logic        table_read_req,
  output logic [7:0]  table_read_addr,
  input  logic        table_read_done,
  // The table word's state bits above the exponent are not shown to the host.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] table_read_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // manifold writes
  output logic        manifold_write_req,
  output logic [9:0]  manifold_write_addr,
  output logic [63:0] manifold_write_data,
  input  logic        manifold_write_done,

  // events and status
  input  logic        snapshot_accepted,
  input  logic        report_sent,
  input  logic        cell_loaded,
  // The last-cell inputs are registers of the search, so the pulse itself is not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cell_finished,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] last_cell_cycles,
  input  logic [3:0]  last_sweeps,
  input  logic [1:0]  last_sources,
  input  logic [6:0]  last_cell,
  input  logic        engine_busy,
  input  logic        search_busy
);

  // addresses
  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_STATUS        = 12'h001;
  localparam logic [11:0] ADDR_CONFIG        = 12'h002;
  localparam logic [11:0] ADDR_CTRL          = 12'h003;
  localparam logic [11:0] ADDR_MIN_COUNT     = 12'h004;
  localparam logic [11:0] ADDR_SWEEPS        = 12'h005;
  localparam logic [11:0] ADDR_OFF_THRESHOLD = 12'h006;
  localparam logic [11:0] ADDR_SRC_THRESHOLD = 12'h007;
  localparam logic [11:0] ADDR_CAL_REFERENCE = 12'h008;
  localparam logic [11:0] ADDR_CAL_SHIFT     = 12'h009;
  localparam logic [11:0] ADDR_MAN_ADDR      = 12'h020;
  localparam logic [11:0] ADDR_MAN_DATA_LO   = 12'h021;
  localparam logic [11:0] ADDR_MAN_DATA_HI   = 12'h022;
  localparam logic [11:0] ADDR_COV_SELECT    = 12'h030;
  localparam logic [11:0] ADDR_COV_I         = 12'h031;
  localparam logic [11:0] ADDR_COV_Q         = 12'h032;
  localparam logic [11:0] ADDR_TABLE_SELECT  = 12'h033;
  localparam logic [11:0] ADDR_TABLE_DATA    = 12'h034;
  localparam logic [11:0] ADDR_SNAP_COUNT    = 12'h040;
  localparam logic [11:0] ADDR_REPORT_COUNT  = 12'h041;
  localparam logic [11:0] ADDR_CELL_COUNT    = 12'h042;
  localparam logic [11:0] ADDR_CELL_CYCLES   = 12'h043;
  localparam logic [11:0] ADDR_CELL_RESULT   = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h414F_4101;
  localparam logic [23:0] MIN_COUNT_LIMIT = 24'h80_0000;
  localparam int FRAME_CYCLES = 36 / NUM_LANES;

  typedef enum logic [2:0] {
    IDLE,
    COEF_WAIT,
    FETCH,
    ANSWER,
    HOLD
  } state_t;

  state_t      state;
  logic        start;
  logic        is_coef;
  logic        is_cov_i;
  logic        is_table;
  logic        is_man_hi;
  logic [31:0] plain_rdata;
  logic [31:0] cov_q;
  logic [9:0]  man_addr;
  logic [31:0] man_data_lo;
  logic [31:0] snap_count;
  logic [31:0] report_count;
  logic [31:0] cell_count;
  logic [6:0]  cov_cell;
  logic [5:0]  cov_entry;
  logic [7:0]  table_select;

  // A register keeps ready low through the core reset whatever clear_busy does then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= ~clear_busy;
    end
  end

  assign start     = (state == IDLE) & req & ready;
  assign is_coef   = (addr[11:3] == 9'h002) & ~write;
  assign is_cov_i  = (addr == ADDR_COV_I) & ~write;
  assign is_table  = (addr == ADDR_TABLE_DATA) & ~write;
  assign is_man_hi = (addr == ADDR_MAN_DATA_HI) & write;

  // read multiplexer
  always_comb begin
    plain_rdata = 32'd0;
    case (addr)
      ADDR_ID:            plain_rdata = BLOCK_ID;
      ADDR_STATUS:        plain_rdata = {27'd0, search_busy, engine_busy, manifold_valid, ~clear_busy, clear_busy};
      ADDR_CONFIG:        plain_rdata = {16'd0, 8'(FRAME_CYCLES), 6'd0, 2'(NUM_LANES)};
      ADDR_CTRL:          plain_rdata = {29'd0, cal_hold, manifold_valid, engine_enable};
      ADDR_MIN_COUNT:     plain_rdata = {8'd0, min_count};
      ADDR_SWEEPS:        plain_rdata = {28'd0, max_sweeps};
      ADDR_OFF_THRESHOLD: plain_rdata = off_threshold;
      ADDR_SRC_THRESHOLD: plain_rdata = {20'd0, source_threshold};
      ADDR_CAL_REFERENCE: plain_rdata = {4'd0, cal_reference[23:12], 4'd0, cal_reference[11:0]};
      ADDR_CAL_SHIFT:     plain_rdata = {27'd0, cal_shift};
      ADDR_MAN_ADDR:      plain_rdata = {22'd0, man_addr};
      ADDR_MAN_DATA_LO:   plain_rdata = man_data_lo;
      ADDR_COV_SELECT:    plain_rdata = {18'd0, cov_entry, 1'b0, cov_cell};
      ADDR_COV_Q:         plain_rdata = cov_q;
      ADDR_TABLE_SELECT:  plain_rdata = {24'd0, table_select};
      ADDR_SNAP_COUNT:    plain_rdata = snap_count;
      ADDR_REPORT_COUNT:  plain_rdata = report_count;
      ADDR_CELL_COUNT:    plain_rdata = cell_count;
      ADDR_CELL_CYCLES:   plain_rdata = last_cell_cycles;
      ADDR_CELL_RESULT:   plain_rdata = {16'd0, last_sweeps, 2'd0, last_sources, 1'b0, last_cell};
      default:            plain_rdata = 32'd0;
    endcase
  end

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state              <= IDLE;
      done               <= 1'b0;
      cov_read_req       <= 1'b0;
      table_read_req     <= 1'b0;
      manifold_write_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            if (is_coef) begin
              state <= COEF_WAIT;
            end else if (is_cov_i) begin
              cov_read_req <= 1'b1;
              state        <= FETCH;
            end else if (is_table) begin
              table_read_req <= 1'b1;
              state          <= FETCH;
            end else if (is_man_hi) begin
              manifold_write_req <= 1'b1;
              state              <= FETCH;
            end else begin
              state <= ANSWER;
            end
          end
        end
        COEF_WAIT: begin
          state <= ANSWER;
        end
        FETCH: begin
          if ((cov_read_req & cov_read_done) | (table_read_req & table_read_done) | (manifold_write_req & manifold_write_done)) begin
            cov_read_req       <= 1'b0;
            table_read_req     <= 1'b0;
            manifold_write_req <= 1'b0;
            state              <= ANSWER;
          end
        end
        ANSWER: begin
          done  <= 1'b1;
          state <= HOLD;
        end
        HOLD: begin
          if (!req) begin
            done  <= 1'b0;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // busy crosses to reg_clk, so it is a flop of its own rather than a decode of
  // the state. It falls at the edge at which done falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (state == HOLD && !req) begin
      busy <= 1'b0;
    end
  end

  // read data
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = start | (state == COEF_WAIT) | ((state == FETCH) & ((cov_read_req & cov_read_done) | (table_read_req & table_read_done)));

  aoa_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  // Read data has no reset, and its gate no reset term, so that a core reset
  // cannot change it while the register port samples it behind a done level.
  always_ff @(posedge rdata_clk) begin
    if (state == FETCH && cov_read_req && cov_read_done) begin
      rdata <= cov_read_data[31:0];
    end else if (state == FETCH && table_read_req && table_read_done) begin
      rdata <= {3'd0, table_read_data[28:0]};
    end else if (state == COEF_WAIT) begin
      rdata <= coef_rdata;
    end else begin
      rdata <= plain_rdata;
    end
  end

  // register writes
  assign coef_write      = start & write & (addr[11:3] == 9'h002);
  assign coef_index      = addr[2:0];
  assign coef_wdata      = wdata;
  assign coef_read_index = addr[2:0];

  // settings
  logic settings_load;
  logic settings_clk;

  // The settings and counter gates also open during reset. A simulator whose
  // reset is already low at time zero sees no reset edge, and would otherwise
  // never load the reset values.
  assign settings_load = (start & write) | (state == FETCH) | ~rst_n;

  aoa_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_load),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable    <= 1'b0;
      manifold_valid   <= 1'b0;
      cal_hold         <= 1'b0;
      min_count        <= 24'd1;
      max_sweeps       <= 4'd8;
      off_threshold    <= 32'd0;
      source_threshold <= 12'd64;
      cal_reference    <= 24'd0;
      cal_shift        <= 5'd12;
      man_addr         <= 10'd0;
      man_data_lo      <= 32'd0;
      cov_cell         <= 7'd0;
      cov_entry        <= 6'd0;
      table_select     <= 8'd0;
      cov_q            <= 32'd0;
    end else begin
      if (start && write) begin
        case (addr)
          ADDR_CTRL: begin
            engine_enable  <= wdata[0];
            manifold_valid <= wdata[1];
            cal_hold       <= wdata[2];
          end
          ADDR_MIN_COUNT: begin
            if (wdata[23:0] == 24'd0) begin
              min_count <= 24'd1;
            end else if (wdata[23:0] > MIN_COUNT_LIMIT) begin
              min_count <= MIN_COUNT_LIMIT;
            end else begin
              min_count <= wdata[23:0];
            end
          end
          ADDR_SWEEPS: begin
            if (wdata[3:0] == 4'd0) begin
              max_sweeps <= 4'd1;
            end else if (wdata[3:0] > 4'd10) begin
              max_sweeps <= 4'd10;
            end else begin
              max_sweeps <= wdata[3:0];
            end
          end
          ADDR_OFF_THRESHOLD: begin
            off_threshold <= wdata;
          end
          ADDR_SRC_THRESHOLD: begin
            source_threshold <= wdata[11:0];
          end
          ADDR_CAL_REFERENCE: begin
            cal_reference <= {wdata[27:16], wdata[11:0]};
          end
          ADDR_CAL_SHIFT: begin
            cal_shift <= wdata[4:0];
          end
          ADDR_MAN_ADDR: begin
            man_addr <= wdata[9:0];
          end
          ADDR_MAN_DATA_LO: begin
            man_data_lo <= wdata;
          end
          ADDR_COV_SELECT: begin
            cov_cell  <= wdata[6:0];
            cov_entry <= wdata[13:8];
          end
          ADDR_TABLE_SELECT: begin
            table_select <= wdata[7:0];
          end
          default: begin
          end
        endcase
      end

      if (state == FETCH && cov_read_req && cov_read_done) begin
        cov_q <= cov_read_data[63:32];
      end

      if (state == FETCH && manifold_write_req && manifold_write_done) begin
        man_addr <= man_addr + 10'd1;
      end
    end
  end

  // manifold word, held from the MAN_DATA_HI write until its done
  logic manifold_word_load;
  logic manifold_word_clk;

  assign manifold_word_load = start & is_man_hi;

  aoa_clock_gate u_manifold_word_gate (
    .clk       (clk),
    .enable    (manifold_word_load),
    .scan_en   (scan_en),
    .gated_clk (manifold_word_clk)
  );

  always_ff @(posedge manifold_word_clk) begin
    manifold_write_addr <= man_addr;
    manifold_write_data <= {wdata, man_data_lo};
  end

  assign cov_read_cell   = cov_cell;
  assign cov_read_entry  = cov_entry;
  assign table_read_addr = table_select;

  // counters
  logic counters_load;
  logic counters_clk;

  assign counters_load = snapshot_accepted | report_sent | cell_loaded | ~rst_n;

  aoa_clock_gate u_counters_gate (
    .clk       (clk),
    .enable    (counters_load),
    .scan_en   (scan_en),
    .gated_clk (counters_clk)
  );

  always_ff @(posedge counters_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count   <= 32'd0;
      report_count <= 32'd0;
      cell_count   <= 32'd0;
    end else begin
      if (snapshot_accepted) begin
        snap_count <= snap_count + 32'd1;
      end
      if (report_sent) begin
        report_count <= report_count + 32'd1;
      end
      if (cell_loaded) begin
        cell_count <= cell_count + 32'd1;
      end
    end
  end

endmodule
