// Invariants of release 1.2's search that the gated copy's proof assumes
module music_invariants;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SCAN = 3'd1;
  localparam logic [2:0] POWER = 3'd4;
  localparam logic [2:0] SEND = 3'd5;

  logic [2:0] state;
  logic       power_busy;
  logic       pipeline_busy;

  assign state = aoa_music.state;
  assign power_busy = aoa_music.u_power.state != 4'd0 || aoa_music.u_power.done;
  assign pipeline_busy = aoa_music.bank_read || aoa_music.capture || aoa_music.select_run || aoa_music.sum_run ||
                         aoa_music.sum_done || aoa_music.square_run || aoa_music.square_valid ||
                         aoa_music.position_done;

  // The sequence registers are back at 0 from the second idle cycle on.
  always_comb begin
    idle_cleared: assert (state != IDLE || aoa_music.cell_finished ||
                          (aoa_music.phase == 3'd0 && aoa_music.read_position == 10'd0 && aoa_music.rank == 2'd0));
  end

  // The bank registers hold one access at a time: a read of both banks, or a
  // write of one, answered by its done pulse. The one-hot antenna and the
  // first-antenna flag follow the antenna counts.
  always_comb begin
    one_write: assert (!(aoa_music.bank_a_write && aoa_music.bank_b_write));
    bank_a_access: assert (aoa_music.bank_a_enable == (aoa_music.bank_read || aoa_music.bank_a_write));
    bank_b_access: assert (aoa_music.bank_b_enable == (aoa_music.bank_read || aoa_music.bank_b_write));
    write_answered: assert (aoa_music.manifold_write_done == (aoa_music.bank_a_write || aoa_music.bank_b_write));
    antenna_one_hot: assert (!aoa_music.select_run || aoa_music.antenna_select == 8'(1 << aoa_music.antenna));
    first_antenna: assert (aoa_music.sum_first == (aoa_music.sum_antenna == 3'd0));
  end

  // Each copy register repeats its source once the source has stood still for a cycle.
  always_comb begin
    antenna_copied: assert (aoa_music.select_run || aoa_music.sum_run ||
                            aoa_music.sum_antenna == aoa_music.antenna);
    component_copied: assert (aoa_music.square_run || aoa_music.square_valid ||
                              aoa_music.square_component == aoa_music.square_index);
  end

  // In SCAN a read leaves at phase 0 and its position passes the pipeline in 19
  // cycles, so the reads in flight sit 8 cycles apart at offsets that follow
  // from the phase. Their count is the reads issued less the positions done.
  logic [2:0] offset;
  logic [1:0] in_flight;

  assign offset = 3'(aoa_music.phase - 3'd1);

  always_comb begin
    case (offset)
      3'd0: in_flight = 2'(aoa_music.capture) + 2'(aoa_music.select_run) + 2'(aoa_music.square_run);
      3'd1: in_flight = 2'(aoa_music.select_run) + 2'(aoa_music.sum_run) + 2'(aoa_music.square_valid);
      3'd2: in_flight = 2'(aoa_music.select_run) + 2'(aoa_music.sum_done) + 2'(aoa_music.position_done);
      default: in_flight = 2'(aoa_music.select_run) + 2'(aoa_music.square_run);
    endcase
  end

  always_comb begin
    if (state == SCAN) begin
      scan_bank_read: assert (!aoa_music.bank_read || aoa_music.phase == 3'd0);
      scan_capture: assert (!aoa_music.capture || aoa_music.phase == 3'd1);
      scan_select: assert (!aoa_music.select_run || aoa_music.antenna == 3'(aoa_music.phase - 3'd2));
      scan_sum: assert (!aoa_music.sum_run || aoa_music.sum_antenna == 3'(aoa_music.phase - 3'd3));
      scan_sum_done: assert (!aoa_music.sum_done || aoa_music.phase == 3'd3);
      scan_square: assert (!aoa_music.square_run || (aoa_music.square_index == 3'(aoa_music.phase - 3'd4) &&
                                                    aoa_music.square_index <= 3'd5));
      scan_square_valid: assert (!aoa_music.square_valid ||
                                 (aoa_music.square_component == 3'(aoa_music.phase - 3'd5) &&
                                  aoa_music.square_component <= 3'd5));
      scan_position_done: assert (!aoa_music.position_done || aoa_music.phase == 3'd3);
      scan_count: assert (aoa_music.read_position <= 10'd515 &&
                          aoa_music.read_position == aoa_music.u_peaks.position + 10'(in_flight));
    end
  end

  // A position moves through the stages as one token, so stages that overlap
  // hold matching counts. Two tokens overlap only where the first is in its
  // first select cycle and the second in its last sum cycle.
  always_comb begin
    select_first: assert (!(aoa_music.select_run && !aoa_music.sum_run) || aoa_music.antenna == 3'd0);
    sum_last: assert (!(aoa_music.sum_run && !aoa_music.select_run) || aoa_music.sum_antenna == 3'd7);
    select_sum: assert (!(aoa_music.select_run && aoa_music.sum_run) ||
                        aoa_music.sum_antenna == 3'(aoa_music.antenna - 3'd1));
    square_first: assert (!(aoa_music.square_run && !aoa_music.square_valid) || aoa_music.square_index == 3'd0);
    square_last: assert (!(aoa_music.square_valid && !aoa_music.square_run) || aoa_music.square_component == 3'd5);
    square_both: assert (!(aoa_music.square_run && aoa_music.square_valid) ||
                         aoa_music.square_component == 3'(aoa_music.square_index - 3'd1));
    square_range: assert (!aoa_music.square_run || aoa_music.square_index <= 3'd5);
  end

  // Outside SCAN at most the one reread position is in flight, and only in
  // POWER before the power unit starts. Its read reaches the banks in the first
  // POWER cycle. The power unit runs only in POWER, and a report is offered only
  // in SEND.
  always_comb begin
    if (state != SCAN && state != POWER) begin
      pipeline_empty: assert (!pipeline_busy);
    end
    if (state == POWER && !power_busy) begin
      one_position: assert ((3'(aoa_music.bank_read) + 3'(aoa_music.capture) +
                             3'(aoa_music.select_run || aoa_music.sum_run) +
                             3'(aoa_music.sum_done) + 3'(aoa_music.square_run || aoa_music.square_valid) +
                             3'(aoa_music.position_done)) == 3'd1);
    end
    if (power_busy) begin
      power_alone: assert (state == POWER && !pipeline_busy);
    end
    report_in_send: assert (!aoa_music.report_valid || state == SEND);
  end

  // The peak finder's slot returns to 0 as its window ends, so the operand and
  // product stages hold slot 0 whenever they are empty.
  always_comb begin
    slot_idle: assert (aoa_music.u_peaks.running || aoa_music.u_peaks.slot == 3'd0);
    operand_idle: assert (aoa_music.u_peaks.operand_valid ||
                          (aoa_music.u_peaks.operand_slot == 3'd0 && !aoa_music.u_peaks.operand_below));
    product_idle: assert (aoa_music.u_peaks.product_valid ||
                          (aoa_music.u_peaks.product_slot == 3'd0 && !aoa_music.u_peaks.product_below));
  end

endmodule

bind aoa_music music_invariants u_invariants ();
