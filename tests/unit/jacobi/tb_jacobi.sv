// Unit testbench of the Jacobi engine: plays windows from a stimulus file and
// writes what the engine offers to the search
module tb_jacobi #(
  parameter int NUM_LANES = 2
);

  localparam int GRANT_DELAY = 5;
  localparam int RETURN_DELAY = 36 / NUM_LANES + 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  logic                    enable;
  logic [3:0]              max_sweeps;
  logic [31:0]             off_threshold;
  logic [11:0]             source_threshold;
  logic                    load_req;
  logic [6:0]              load_cell;
  logic                    load_grant;
  logic                    load_taken;
  logic [23:0]             load_count;
  logic [4:0]              load_exp;
  logic [NUM_LANES-1:0]    return_valid;
  logic [NUM_LANES*6-1:0]  return_entry;
  logic [NUM_LANES*64-1:0] return_data;
  logic                    cell_loaded;
  logic                    busy;
  logic                    subspace_valid;
  logic                    subspace_ready;
  logic [6:0]              subspace_cell;
  logic [1:0]              subspace_sources;
  logic [3:0]              subspace_sweeps;
  logic [767:0]            subspace_vectors;
  logic [71:0]             subspace_values;
  logic [23:0]             subspace_count;
  logic signed [6:0]       subspace_scale;
  logic [15:0]             subspace_cycles;

  aoa_jacobi #(
    .NUM_LANES (NUM_LANES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .enable           (enable),
    .max_sweeps       (max_sweeps),
    .off_threshold    (off_threshold),
    .source_threshold (source_threshold),
    .load_req         (load_req),
    .load_cell        (load_cell),
    .load_grant       (load_grant),
    .load_taken       (load_taken),
    .load_count       (load_count),
    .load_exp         (load_exp),
    .return_valid     (return_valid),
    .return_entry     (return_entry),
    .return_data      (return_data),
    .cell_loaded      (cell_loaded),
    .busy             (busy),
    .subspace_valid   (subspace_valid),
    .subspace_ready   (subspace_ready),
    .subspace_cell    (subspace_cell),
    .subspace_sources (subspace_sources),
    .subspace_sweeps  (subspace_sweeps),
    .subspace_vectors (subspace_vectors),
    .subspace_values  (subspace_values),
    .subspace_count   (subspace_count),
    .subspace_scale   (subspace_scale),
    .subspace_cycles  (subspace_cycles)
  );

  int          stimulus;
  int          results;
  int          cases;
  int          skips;
  int          loads_seen;
  longint      cycle;
  longint      grant_cycle;
  longint      last_word_cycle;
  int          window_count;
  int          window_exp;
  int          sweeps_setting;
  longint      threshold_setting;
  int          source_setting;
  longint      word_real [36];
  longint      word_imag [36];
  int          late_group;
  int          swapped_group;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cell_loaded) begin
      loads_seen <= loads_seen + 1;
    end
  end

  // inputs change just after the clock edge, outputs are read there too
  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic read_case();
    int fields;
    fields = $fscanf(stimulus, "%d %d %d %d %d %d\n", skips, window_count, window_exp,
                     sweeps_setting, threshold_setting, source_setting);
    if (fields != 6) begin
      $fatal(1, "stimulus header unreadable");
    end
    for (int entry = 0; entry < 36; entry++) begin
      fields = $fscanf(stimulus, "%d %d\n", word_real[entry], word_imag[entry]);
      if (fields != 2) begin
        $fatal(1, "stimulus word unreadable");
      end
    end
  endtask

  task automatic grant(input logic taken);
    while (!load_req) begin
      tick();
    end
    repeat (GRANT_DELAY) tick();
    load_grant = 1'b1;
    load_taken = taken;
    load_count = 24'(window_count);
    load_exp = 5'(window_exp);
    grant_cycle = cycle;
    tick();
    load_grant = 1'b0;
    load_taken = 1'b0;
    load_count = 24'hx;
    load_exp = 5'hx;
  endtask

  task automatic send_window();
    repeat (RETURN_DELAY - 1) tick();
    for (int group = 0; group < 36 / NUM_LANES; group++) begin
      if (group == late_group) begin
        return_valid = '0;
        tick();
      end
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int entry;
        entry = group * NUM_LANES + (group == swapped_group ? NUM_LANES - 1 - lane : lane);
        return_valid[lane] = 1'b1;
        return_entry[lane*6 +: 6] = 6'(entry);
        return_data[lane*64 +: 64] = {32'(word_imag[entry]), 32'(word_real[entry])};
      end
      last_word_cycle = cycle;
      tick();
    end
    return_valid = '0;
    return_entry = 'x;
    return_data = 'x;
  endtask

  task automatic collect();
    while (!subspace_valid) begin
      tick();
    end
    $fwrite(results, "%0d %0d %0d %0d %0d %0d %0d\n", subspace_cell, subspace_sources,
            subspace_sweeps, subspace_count, subspace_scale, subspace_cycles,
            last_word_cycle - grant_cycle);
    for (int slot = 0; slot < 3; slot++) begin
      $fwrite(results, "%0d\n", subspace_values[slot*24 +: 24]);
    end
    for (int element = 0; element < 24; element++) begin
      $fwrite(results, "%0d %0d\n", $signed(subspace_vectors[element*32 +: 16]),
              $signed(subspace_vectors[element*32+16 +: 16]));
    end
    repeat (3) tick();
    if (!subspace_valid) begin
      $fatal(1, "subspace_valid dropped before it was taken");
    end
    subspace_ready = 1'b1;
    tick();
    subspace_ready = 1'b0;
    tick();
    if (subspace_valid) begin
      $fatal(1, "subspace_valid still high after it was taken");
    end
  endtask

  initial begin
    string stimulus_name;
    string results_name;
    cycle = 0;
    loads_seen = 0;
    enable = 1'b0;
    load_grant = 1'b0;
    load_taken = 1'b0;
    return_valid = '0;
    subspace_ready = 1'b0;
    if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
      $fatal(1, "no +stimulus");
    end
    if (!$value$plusargs("late_group=%d", late_group)) begin
      late_group = -1;
    end
    if (!$value$plusargs("swapped_group=%d", swapped_group)) begin
      swapped_group = -1;
    end
    if (!$value$plusargs("results=%s", results_name)) begin
      $fatal(1, "no +results");
    end
    stimulus = $fopen(stimulus_name, "r");
    results = $fopen(results_name, "w");
    if (stimulus == 0 || results == 0) begin
      $fatal(1, "cannot open the stimulus or results file");
    end
    if ($fscanf(stimulus, "%d\n", cases) != 1) begin
      $fatal(1, "stimulus count unreadable");
    end

    repeat (4) tick();
    rst_n = 1'b1;
    repeat (2) tick();

    for (int index = 0; index < cases; index++) begin
      read_case();
      max_sweeps = 4'(sweeps_setting);
      off_threshold = 32'(threshold_setting);
      source_threshold = 12'(source_setting);
      enable = 1'b1;
      for (int skip = 0; skip < skips; skip++) begin
        grant(1'b0);
      end
      grant(1'b1);
      max_sweeps = ~max_sweeps;
      off_threshold = ~off_threshold;
      source_threshold = ~source_threshold;
      send_window();
      enable = 1'b0;
      collect();
    end

    $fwrite(results, "loads %0d\n", loads_seen);
    $fclose(results);
    $finish;
  end

endmodule
