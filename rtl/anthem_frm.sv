// West port framer

module anthem_frm #(
  parameter int FFE_TAPS = 23
) (
  input  logic clk,
  input  logic rst_n,
  input  logic port_ready,
  input  logic [1:0] div_phase,
  input  logic [5:0] w_data,
  input  logic w_valid,
  input  logic w_sob,
  input  logic w_cfg,
  output logic x_valid,
  output logic [5:0] x_data,
  output logic [8:0] x_index,
  output logic x_abort,
  output logic blk_start,
  output logic [1:0] blk_num,
  output logic [3:0] blk_fe,
  output logic blk_abort,
  output logic blk_done,
  output logic start_req4,
  output logic done_req4,
  output logic [1:0] done_num,
  output logic [FFE_TAPS*8-1:0] cfg_tap,
  output logic [FFE_TAPS-1:0] cfg_tap_wr,
  output logic [7:0] cfg_p,
  output logic cfg_p_wr,
  output logic [3:0] cfg_mu_ffe,
  output logic [2:0] cfg_mu_pf,
  output logic [7:0] cfg_err_threshold,
  output logic [8:0] cfg_err_limit,
  output logic [8:0] cfg_occ_min,
  output logic cfg_freeze,
  output logic cfg_change
);

  localparam int CENTRE = (FFE_TAPS - 1) / 2;
  localparam logic [8:0] LAST_INDEX = 9'd511;
  localparam logic [3:0] FRAMING_COUNT_MAX = 4'd15;

  // Register addresses
  localparam logic [5:0] ADDRESS_P = 6'd40;
  localparam logic [5:0] ADDRESS_MU_FFE = 6'd41;
  localparam logic [5:0] ADDRESS_MU_PF = 6'd42;
  localparam logic [5:0] ADDRESS_ERR_THRESHOLD = 6'd43;
  localparam logic [5:0] ADDRESS_ERR_LIMIT = 6'd44;
  localparam logic [5:0] ADDRESS_OCC_MIN = 6'd45;
  localparam logic [5:0] ADDRESS_CONTROL = 6'd46;

  // West word register
  logic [5:0] word_data;
  logic word_valid;
  logic word_sob;
  logic word_cfg;
  logic word_ready;

  // Word classes
  logic word_taken;
  logic sample_word;
  logic packet_word;
  logic block_starts;
  logic block_continues;
  logic block_completes;
  logic block_aborts;
  logic sample_dropped;

  // Framing state
  logic in_block;
  logic missing_run;
  logic [3:0] framing_count;
  logic [5:0] framing_sum;
  logic [3:0] framing_after_abort;
  logic [3:0] framing_next;

  // Packet state
  logic packet_active;
  logic packet_discard;
  logic packet_high_held;
  logic [5:0] packet_address;
  logic [5:0] packet_high;
  logic packet_write;
  logic [11:0] packet_value;

  // Crossing to div4
  logic div4_capture;
  logic flags_clear;

  // Register the west port
  // The ports have 470 ps of input delay, so nothing but a flip-flop sits behind them.
  always_ff @(posedge clk) begin
    word_data <= w_data;
    word_valid <= w_valid;
    word_sob <= w_sob;
    word_cfg <= w_cfg;
    word_ready <= port_ready;
  end

  // Classify the word
  always_comb begin
    word_taken = word_valid && word_ready;
    sample_word = word_taken && !word_cfg;
    packet_word = word_taken && word_cfg;
    block_starts = sample_word && word_sob;
    block_continues = sample_word && !word_sob && in_block;
    block_completes = block_continues && (x_index == LAST_INDEX - 9'd1);
    sample_dropped = sample_word && !word_sob && !in_block;
    block_aborts = in_block && (!word_taken || packet_word || block_starts);
  end

  // Count framing errors
  // An aborted block gives back the count it took plus one for the abort.
  always_comb begin
    framing_sum = 6'(framing_count) + 6'(blk_fe) + 6'd1;
    if (!block_aborts) begin
      framing_after_abort = framing_count;
    end else if (framing_sum > 6'(FRAMING_COUNT_MAX)) begin
      framing_after_abort = FRAMING_COUNT_MAX;
    end else begin
      framing_after_abort = framing_sum[3:0];
    end

    if (sample_dropped && !missing_run && framing_after_abort != FRAMING_COUNT_MAX) begin
      framing_next = framing_after_abort + 4'd1;
    end else begin
      framing_next = framing_after_abort;
    end
  end

  // Track blocks and framing errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      missing_run <= 1'b0;
      framing_count <= '0;
      blk_fe <= '0;
      blk_num <= '0;
    end else begin
      if (block_starts) begin
        in_block <= 1'b1;
      end else if (block_completes || block_aborts) begin
        in_block <= 1'b0;
      end

      missing_run <= sample_dropped;

      if (block_starts) begin
        blk_fe <= framing_next;
        framing_count <= '0;
      end else begin
        framing_count <= framing_next;
      end

      if (blk_done) begin
        blk_num <= blk_num + 2'd1;
      end
    end
  end

  // Send samples and block events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_valid <= 1'b0;
      x_abort <= 1'b0;
      x_index <= '0;
      blk_start <= 1'b0;
      blk_abort <= 1'b0;
      blk_done <= 1'b0;
    end else begin
      x_valid <= block_starts || block_continues;
      x_abort <= block_aborts;
      if (block_starts) begin
        x_index <= '0;
      end else if (block_continues) begin
        x_index <= x_index + 9'd1;
      end
      blk_start <= block_starts;
      blk_abort <= block_aborts;
      blk_done <= block_completes;
    end
  end

  always_ff @(posedge clk) begin
    x_data <= word_data;
  end

  // Hold block events for the next div4 edge
  assign div4_capture = (div_phase == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_req4 <= 1'b0;
      done_req4 <= 1'b0;
      done_num <= '0;
    end else begin
      if (block_starts) begin
        start_req4 <= 1'b1;
      end else if (div4_capture) begin
        start_req4 <= 1'b0;
      end

      if (block_completes) begin
        done_req4 <= 1'b1;
        done_num <= blk_num;
      end else if (div4_capture) begin
        done_req4 <= 1'b0;
      end
    end
  end

  // Decode packets
  // A packet word inside a block aborts the block, and the rest of that packet is discarded.
  always_comb begin
    packet_write = packet_word && packet_active && packet_high_held;
    packet_value = {packet_high, word_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_active <= 1'b0;
      packet_discard <= 1'b0;
      packet_high_held <= 1'b0;
      packet_address <= '0;
      packet_high <= '0;
    end else if (!packet_word) begin
      packet_active <= 1'b0;
      packet_discard <= 1'b0;
      packet_high_held <= 1'b0;
    end else if (in_block || packet_discard) begin
      packet_discard <= 1'b1;
    end else if (!packet_active) begin
      packet_active <= 1'b1;
      packet_address <= word_data;
      packet_high_held <= 1'b0;
    end else if (!packet_high_held) begin
      packet_high <= word_data;
      packet_high_held <= 1'b1;
    end else begin
      packet_address <= packet_address + 6'd1;
      packet_high_held <= 1'b0;
    end
  end

  // Clear the written flags on the div4 edge that takes the block start
  assign flags_clear = start_req4 && div4_capture;

  // Write the configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < FFE_TAPS; j++) begin
        if (j == CENTRE || j == CENTRE + 1) begin
          cfg_tap[8*j +: 8] <= 8'd64;
        end else begin
          cfg_tap[8*j +: 8] <= 8'd0;
        end
      end
      cfg_tap_wr <= '0;
      cfg_p <= 8'd0;
      cfg_p_wr <= 1'b0;
      cfg_mu_ffe <= 4'd10;
      cfg_mu_pf <= 3'd1;
      cfg_err_threshold <= 8'd24;
      cfg_err_limit <= 9'd64;
      cfg_occ_min <= 9'd32;
      cfg_freeze <= 1'b0;
      cfg_change <= 1'b0;
    end else begin
      if (flags_clear) begin
        cfg_tap_wr <= '0;
        cfg_p_wr <= 1'b0;
        cfg_change <= 1'b0;
      end

      if (packet_write) begin
        for (int j = 0; j < FFE_TAPS; j++) begin
          if (packet_address == 6'(j)) begin
            cfg_tap[8*j +: 8] <= packet_value[7:0];
            cfg_tap_wr[j] <= 1'b1;
            cfg_change <= 1'b1;
          end
        end

        case (packet_address)
          ADDRESS_P: begin
            cfg_p <= packet_value[7:0];
            cfg_p_wr <= 1'b1;
            cfg_change <= 1'b1;
          end
          ADDRESS_MU_FFE: begin
            cfg_mu_ffe <= packet_value[3:0];
            cfg_change <= 1'b1;
          end
          ADDRESS_MU_PF: begin
            cfg_mu_pf <= packet_value[2:0];
            cfg_change <= 1'b1;
          end
          ADDRESS_ERR_THRESHOLD: begin
            cfg_err_threshold <= packet_value[7:0];
            cfg_change <= 1'b1;
          end
          ADDRESS_ERR_LIMIT: begin
            cfg_err_limit <= packet_value[8:0];
            cfg_change <= 1'b1;
          end
          ADDRESS_OCC_MIN: begin
            cfg_occ_min <= packet_value[8:0];
            cfg_change <= 1'b1;
          end
          ADDRESS_CONTROL: begin
            cfg_freeze <= packet_value[0];
            cfg_change <= 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
