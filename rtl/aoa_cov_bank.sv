// Covariance bank: read-modify-write of the entries that the package's map gives BANK.
// A command seen on the bus in cycle T reads the macro in T+1, and the read data is
// captured at the end of T+2. The mode is applied to the old sum and the low halves are
// added in T+3, the high halves in T+4, and the sum is written in T+5 (D = 4). Read
// commands for the loader and the register port only fetch a word. Banks with 8 words a
// cell sit on a 1024x64 macro, banks with 4 on a 512x64 macro.
module aoa_cov_bank #(
  parameter int BANK = 0,
  parameter int WORD_BITS = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        clear_valid,
  input  logic [9:0]  clear_addr,

  input  logic        acc_valid,
  input  logic [6:0]  acc_cell,
  input  logic [2:0]  acc_bank,
  input  logic [2:0]  acc_word,
  input  logic [47:0] product,
  input  logic [6:0]  write_cell,
  input  logic        late_alone,
  input  logic        late_halve,

  input  logic        read_valid,
  input  logic [6:0]  read_cell,
  input  logic [2:0]  read_bank,
  input  logic [2:0]  read_word,
  input  logic        read_capture,
  output logic [63:0] read_data
);

  localparam int ADDR_BITS = 7 + WORD_BITS;

  // command decode
  logic acc_hit;
  logic read_hit;

  assign acc_hit = acc_valid && acc_bank == 3'(BANK);
  assign read_hit = read_valid && read_bank == 3'(BANK);

  // accumulate pipeline: stage 1 reads, stage 2 captures the old sum
  logic                 stage1_valid;
  logic                 stage2_valid;
  logic                 stage3_valid;
  logic [WORD_BITS-1:0] stage1_word;
  logic [WORD_BITS-1:0] stage2_word;
  logic [WORD_BITS-1:0] stage3_word;
  logic                 stage3_alone;
  logic                 stage3_halve;
  logic                 command_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= acc_hit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  // Each stage's word and mode are taken when the stage before it is valid and used in
  // the next cycle, so their gate opens only while a command is in flight.
  aoa_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (acc_hit | stage1_valid | stage2_valid | stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    stage1_word <= acc_word[WORD_BITS-1:0];
    stage2_word <= stage1_word;
    stage3_word <= stage2_word;
    stage3_alone <= late_alone;
    stage3_halve <= late_halve;
  end

  // The macro's read data arrives late in the cycle after the access, so it goes
  // straight into this register. Its gate opens for an accumulate at stage 2 and for a
  // read command when the sequencer's read-back is at stage 1.
  logic [63:0] sram_rdata;
  logic [63:0] read_held;
  logic        read_held_load;
  logic        read_held_clk;

  assign read_held_load = stage2_valid | read_capture;

  aoa_clock_gate u_read_held_gate (
    .clk       (clk),
    .enable    (read_held_load),
    .scan_en   (scan_en),
    .gated_clk (read_held_clk)
  );

  always_ff @(posedge read_held_clk) begin
    read_held <= sram_rdata;
  end

  assign read_data = read_held;

  // product capture
  // The lane's product of slot T is in its register in T+3, one cycle after the read data
  // has arrived. Its low halves are added there straight from the lane, and only the top
  // eight bits of each part are kept for T+4.
  logic [15:0] product_held;
  logic        product_clk;

  aoa_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_held <= {product[47:40], product[23:16]};
  end

  // mode applied to the old sum
  // A halving rounds the old sum to nearest with ties up, (acc + 1) >>> 1, which is
  // acc >>> 1 with acc[0] as the adder's carry in.
  logic signed [31:0] old_i;
  logic signed [31:0] old_q;
  logic signed [31:0] base_i;
  logic signed [31:0] base_q;
  logic               carry_i;
  logic               carry_q;

  assign old_i = read_held[31:0];
  assign old_q = read_held[63:32];

  always_comb begin
    carry_i = 1'b0;
    carry_q = 1'b0;
    if (stage3_alone) begin
      base_i = 32'sd0;
      base_q = 32'sd0;
    end else if (stage3_halve) begin
      base_i = old_i >>> 1;
      base_q = old_q >>> 1;
      carry_i = old_i[0];
      carry_q = old_q[0];
    end else begin
      base_i = old_i;
      base_q = old_q;
    end
  end

  // split sum
  // The low halves take the mode's base plus the product's low halves in T+3, and the
  // high halves the mode's base plus the product's bits 23:16 of each part, sign-extended,
  // with the low halves' carries, in T+4. The read register still holds the old sum in
  // T+4, because no read of this bank lands 1, 2 or 4 cycles after another, so each half
  // of the write data loads once an access, from a gate of its own.
  logic                 stage4_valid;
  logic [WORD_BITS-1:0] stage4_word;
  logic                 stage4_alone;
  logic                 stage4_halve;
  logic                 carry_held_i;
  logic                 carry_held_q;
  logic [16:0]          low_i;
  logic [16:0]          low_q;
  logic [15:0]          high_base_i;
  logic [15:0]          high_base_q;
  logic [31:0]          write_low;
  logic [31:0]          write_high;
  logic                 low_clk;
  logic                 high_clk;

  logic [15:0] product_low_i;
  logic [15:0] product_low_q;

  // The lane's product changes every cycle on a bus shared by the five banks, so the low
  // adders see it only in the cycle that uses it, to keep them from toggling.
  assign product_low_i = product[15:0] & {16{stage3_valid}};
  assign product_low_q = product[39:24] & {16{stage3_valid}};

  assign low_i = 17'(base_i[15:0]) + 17'(product_low_i) + 17'(carry_i);
  assign low_q = 17'(base_q[15:0]) + 17'(product_low_q) + 17'(carry_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge command_clk) begin
    stage4_word <= stage3_word;
    stage4_alone <= stage3_alone;
    stage4_halve <= stage3_halve;
  end

  always_comb begin
    if (stage4_alone) begin
      high_base_i = 16'd0;
      high_base_q = 16'd0;
    end else if (stage4_halve) begin
      high_base_i = {old_i[31], old_i[31:17]};
      high_base_q = {old_q[31], old_q[31:17]};
    end else begin
      high_base_i = old_i[31:16];
      high_base_q = old_q[31:16];
    end
  end

  // The clear writes the reset value. No sum is in flight until the clear is over, so
  // clear_valid, which fans out to every bank, stays out of the data path.
  aoa_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (stage3_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  aoa_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (stage4_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_low <= 32'd0;
    end else begin
      write_low <= {low_q[15:0], low_i[15:0]};
    end
  end

  always_ff @(posedge low_clk) begin
    carry_held_i <= low_i[16];
    carry_held_q <= low_q[16];
  end

  always_ff @(posedge high_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_high <= 32'd0;
    end else begin
      write_high[15:0] <= high_base_i + 16'($signed(product_held[7:0])) + 16'(carry_held_i);
      write_high[31:16] <= high_base_q + 16'($signed(product_held[15:8])) + 16'(carry_held_q);
    end
  end

  // macro port
  // A 1024x64 bank takes a clear write in every cycle of the clear, a 512x64 bank in every
  // second one.
  logic                 clear_due;
  logic [ADDR_BITS-1:0] clear_word_addr;
  logic                 write_due;
  logic                 access_due;
  logic                 address_clk;
  logic                 sram_enable;
  logic                 sram_write;
  logic                 sram_read;
  logic [ADDR_BITS-1:0] sram_addr;
  logic [63:0]          sram_wdata;

  if (WORD_BITS == 3) begin : g_clear_every_cycle
    assign clear_due = clear_valid;
    assign clear_word_addr = clear_addr;
  end else begin : g_clear_every_second_cycle
    assign clear_due = clear_valid & ~clear_addr[0];
    assign clear_word_addr = clear_addr[9:1];
  end

  assign write_due = stage4_valid;
  assign access_due = clear_due | write_due | acc_hit | read_hit;
  assign sram_wdata = {write_high[31:16], write_low[31:16], write_high[15:0], write_low[15:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_read <= 1'b0;
    end else begin
      sram_enable <= access_due;
      sram_write <= clear_due | write_due;
      sram_read <= (acc_hit | read_hit) & ~(clear_due | write_due);
    end
  end

  // The macro ignores its address while it is not enabled, so the address register
  // loads only for an access.
  aoa_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (access_due),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (clear_due) begin
      sram_addr <= clear_word_addr;
    end else if (write_due) begin
      sram_addr <= {write_cell, stage4_word};
    end else if (acc_hit) begin
      sram_addr <= {acc_cell, acc_word[WORD_BITS-1:0]};
    end else begin
      sram_addr <= {read_cell, read_word[WORD_BITS-1:0]};
    end
  end

  if (WORD_BITS == 3) begin : g_deep
    aoa_sram_1024x64 u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .read   (sram_read),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );
  end else begin : g_shallow
    aoa_sram_512x64 #(
      .CHECK_GAP (1'b1)
    ) u_sram (
      .clk    (clk),
      .enable (sram_enable),
      .write  (sram_write),
      .read   (sram_read),
      .addr   (sram_addr),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata)
    );
  end

endmodule
