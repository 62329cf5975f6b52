// Invariants of release 1.2's accumulator that the gated copy's proof assumes
module accumulator_invariants;

  // sequencer, at the block's one lane
  logic       running;
  logic [5:0] cycle;

  assign running = !aoa_accumulator.u_sched.clear_busy;
  assign cycle = aoa_accumulator.u_sched.frame_cycle;

  // The frame counter stands at 0 through the clear. The clear's counter runs on
  // past the frame start to 1,023 and wraps to 0 as it stops, and the address
  // follows it one cycle later, so the post-clear gate can stay shut from then on.
  always_comb begin
    frame_length: assert (cycle <= 6'd35);
    clearing_at_zero: assert (running || cycle == 6'd0);
    clear_running: assert (aoa_accumulator.u_sched.clear_busy ==
                           (aoa_accumulator.u_sched.clear_active && aoa_accumulator.u_sched.clear_count <= 10'd1011));
    clear_done: assert (aoa_accumulator.u_sched.clear_active ||
                        (aoa_accumulator.u_sched.clear_count == 10'd0 &&
                         aoa_accumulator.u_sched.clear_addr == (aoa_accumulator.u_sched.clear_valid ? 10'd1023 : 10'd0)));
  end

  // The delay lines behind the frame-end registers have caught up by the
  // frame cycle of their stage.
  always_comb begin
    if (cycle >= 6'd1) begin
      stage1_caught_up: assert (
        aoa_accumulator.u_sched.slot_read_reg == aoa_accumulator.u_sched.cov_now &&
        aoa_accumulator.u_sched.slot_cell == aoa_accumulator.u_sched.frame1_cell &&
        aoa_accumulator.u_sched.acc_alone == aoa_accumulator.u_sched.frame1_alone &&
        aoa_accumulator.u_sched.acc_halve == aoa_accumulator.u_sched.frame1_halve &&
        aoa_accumulator.u_sched.slot_read_cell == (aoa_accumulator.u_sched.readout_now ?
          aoa_accumulator.u_sched.readout_cell : aoa_accumulator.u_sched.cov_cell_held) &&
        aoa_accumulator.u_sched.acc_valid == (running && aoa_accumulator.u_sched.frame1_valid));
    end
    if (cycle >= 6'd2) begin
      stage2_caught_up: assert (
        aoa_accumulator.u_sched.read_reg == aoa_accumulator.u_sched.slot_read_reg &&
        aoa_accumulator.u_sched.acc_cell_late[0] == aoa_accumulator.u_sched.slot_cell &&
        aoa_accumulator.u_sched.alone_delayed == aoa_accumulator.u_sched.acc_alone &&
        aoa_accumulator.u_sched.halve_delayed == aoa_accumulator.u_sched.acc_halve &&
        aoa_accumulator.u_sched.read_cell == aoa_accumulator.u_sched.slot_read_cell);
    end
    if (cycle >= 6'd3) begin
      stage3_caught_up: assert (
        aoa_accumulator.u_sched.return_stage_reg[0] == aoa_accumulator.u_sched.read_reg &&
        aoa_accumulator.u_sched.acc_cell_late[1] == aoa_accumulator.u_sched.acc_cell_late[0]);
    end
    if (cycle >= 6'd4) begin
      stage4_caught_up: assert (
        aoa_accumulator.u_sched.return_stage_reg[1] == aoa_accumulator.u_sched.return_stage_reg[0] &&
        aoa_accumulator.u_sched.acc_cell_late[2] == aoa_accumulator.u_sched.acc_cell_late[1]);
    end
    if (cycle >= 6'd5) begin
      stage5_caught_up: assert (
        aoa_accumulator.u_sched.return_stage_reg[2] == aoa_accumulator.u_sched.return_stage_reg[1]);
    end
  end

  // The table is read in slots 0, 2 and 5 alone, so its held word is the
  // macro's word in slot 5 and from slot 7 on.
  always_comb begin
    if (running && (cycle == 6'd5 || cycle >= 6'd7)) begin
      table_held_current: assert (aoa_accumulator.u_sched.table_held == aoa_accumulator.u_sched.table_rdata);
    end
  end

  // A register port covariance read keeps cov_busy from its start until its
  // word is captured. A readout and such a read never share a frame.
  always_comb begin
    done_after_busy: assert (!(aoa_accumulator.u_sched.cov_read_done && aoa_accumulator.u_sched.cov_busy));
    readout_or_read: assert (!(aoa_accumulator.u_sched.readout_now && aoa_accumulator.u_sched.cov_now));
    read_ahead: assert (!(aoa_accumulator.u_sched.cov_now && cycle <= aoa_accumulator.u_sched.cov_entry_held &&
                          aoa_accumulator.u_sched.cov_entry_held <= 6'd35) || aoa_accumulator.u_sched.cov_busy);
    read_skipped: assert (!aoa_accumulator.u_sched.cov_skip ||
                          (aoa_accumulator.u_sched.cov_busy && aoa_accumulator.u_sched.cov_now && cycle == 6'd0));
    read_on_slot: assert (!(aoa_accumulator.u_sched.slot_read && aoa_accumulator.u_sched.slot_read_reg) ||
                          aoa_accumulator.u_sched.cov_busy);
    read_on_bus: assert (!(aoa_accumulator.u_sched.read_valid && aoa_accumulator.u_sched.read_reg) ||
                         aoa_accumulator.u_sched.cov_busy);
  end

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    always_comb begin
      read_returning: assert (!(aoa_accumulator.u_sched.return_stage_valid[stage] &&
                                aoa_accumulator.u_sched.return_stage_reg[stage]) ||
                              aoa_accumulator.u_sched.cov_busy);
    end
  end

endmodule

bind aoa_accumulator accumulator_invariants u_invariants ();
