// Decoder input buffer

module anthem_vit_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              y_valid,
  input  logic              y_first,
  input  logic [17:0]       y_pair,
  input  logic              y_abort,
  output logic              sample_valid,
  output logic [7:0]        sample_step,
  output logic signed [8:0] sample
);

  // Pair k arrives in cycle k after y_first and is read in cycles 2k + 1 and 2k + 2. Pair k + 65
  // takes its slot at the end of cycle k + 65, after that read for every k up to 62, so 65 slots
  // are the fewest that hold a sub-block.
  localparam int DEPTH = 65;

  logic [17:0] pair_store [DEPTH];
  logic start;
  logic write_enable;
  logic [6:0] write_slot;
  logic [6:0] write_slot_next;
  logic write_active;
  logic [6:0] write_count;
  logic read_active;
  logic [7:0] read_step;
  logic [6:0] read_slot;
  logic [17:0] read_pair;

  assign start = y_valid & y_first;

  // Write the pair
  assign write_enable = y_valid & (y_first | write_active);

  always_comb begin
    if (y_first) begin
      write_slot_next = 7'd0;
    end else begin
      write_slot_next = write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      pair_store[write_slot_next] <= y_pair;
    end
  end

  // Count the pairs of the arriving sub-block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_count <= 7'd0;
      write_slot <= 7'd0;
    end else if (start) begin
      write_active <= 1'b1;
      write_count <= 7'd1;
      write_slot <= 7'd1;
    end else if (y_abort) begin
      write_active <= 1'b0;
    end else if (write_enable) begin
      write_count <= write_count + 7'd1;
      if (write_slot == 7'(DEPTH - 1)) begin
        write_slot <= 7'd0;
      end else begin
        write_slot <= write_slot + 7'd1;
      end
      if (write_count == 7'd127) begin
        write_active <= 1'b0;
      end
    end
  end

  // Step through the samples
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_step <= 8'd0;
      read_slot <= 7'd0;
    end else if (start) begin
      read_active <= 1'b1;
      read_step <= 8'd0;
      read_slot <= 7'd0;
    end else if (y_abort) begin
      read_active <= 1'b0;
    end else if (read_active) begin
      read_step <= read_step + 8'd1;
      if (read_step[0]) begin
        if (read_slot == 7'(DEPTH - 1)) begin
          read_slot <= 7'd0;
        end else begin
          read_slot <= read_slot + 7'd1;
        end
      end
      if (read_step == 8'd255) begin
        read_active <= 1'b0;
      end
    end
  end

  // Register the sample
  assign read_pair = pair_store[read_slot];

  always_ff @(posedge clk) begin
    if (read_step[0]) begin
      sample <= read_pair[17:9];
    end else begin
      sample <= read_pair[8:0];
    end
    sample_step <= read_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= read_active & ~y_abort;
    end
  end

  // Hold the assertions until a reset has been seen
  // Registers start at any value, and the reset can read high before its first edge.
  // Synthesis defines SYNTHESIS and builds nothing of this block.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Stream contract: consecutive pairs, and a new sub-block only after the last one has left
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_active && !y_valid && !y_abort));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && write_active));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(start && read_active && (read_step != 8'd255)));
`endif

endmodule
