// History rings of x and z

module anthem_hist (
  input  logic        clk,
  input  logic        clk_div2,
  input  logic        rst_n,
  input  logic        rst_div2_n,
  input  logic [1:0]  div_phase,
  input  logic        x_valid,
  input  logic [5:0]  x_data,
  input  logic [8:0]  x_index,
  input  logic [1:0]  blk_num,
  input  logic        z_valid,
  input  logic [7:0]  z_data,
  input  logic [8:0]  z_index,
  input  logic        hist_start,
  input  logic [1:0]  hist_num,
  output logic [5:0]  hist_x,
  output logic [7:0]  hist_z,
  output logic        hx0_ce,
  output logic        hx0_we,
  output logic [7:0]  hx0_addr,
  output logic [31:0] hx0_wd,
  input  logic [31:0] hx0_rd,
  output logic        hx1_ce,
  output logic        hx1_we,
  output logic [7:0]  hx1_addr,
  output logic [31:0] hx1_wd,
  input  logic [31:0] hx1_rd,
  output logic        hz0_ce,
  output logic        hz0_we,
  output logic [7:0]  hz0_addr,
  output logic [31:0] hz0_wd,
  input  logic [31:0] hz0_rd,
  output logic        hz1_ce,
  output logic        hz1_we,
  output logic [7:0]  hz1_addr,
  output logic [31:0] hz1_wd,
  input  logic [31:0] hz1_rd
);

  // Word 128 b + w of a ring holds samples 4w to 4w+3 of block b, little end
  // first: sample 4w+i sits in bits [6i+5:6i] of an x word and in bits
  // [8i+7:8i] of a z word. Words 0 to 255 are in *0, 256 to 511 in *1.
  // The SRAMs write at the div2 edge that is also a div4 edge (even slot)
  // and read at the other div2 edge (odd slot).

  // Read lead: the first sample leaves 12 cycles after hist_start. The first
  // word reaches the FIFO 7 to 10 cycles after hist_start, whatever the
  // divider phase, so two FIFO entries always suffice.
  localparam logic [3:0] STREAM_LEAD = 4'd10;
  localparam logic [8:0] STREAM_LAST = 9'd447;

  logic [5:0]  x_lane [3];
  logic [23:0] x_hold_word;
  logic [8:0]  x_hold_addr;
  logic        x_hold_pending;

  logic [7:0]  z_lane [3];
  logic [31:0] z_hold_word;
  logic [8:0]  z_hold_addr;
  logic        z_hold_pending;
  logic [1:0]  z_block;

  logic        read_request;
  logic [1:0]  read_block;
  logic [6:0]  read_word;
  logic [8:0]  read_addr;

  logic        read_issued;
  logic        read_issued_upper;
  logic        read_done;
  logic        read_done_upper;
  logic        read_fresh;
  logic [23:0] read_x_word;
  logic [31:0] read_z_word;

  logic [7:0]  x_pin_addr;
  logic [23:0] x_pin_wd;
  logic        x_pin_we;
  logic [7:0]  z_pin_addr;
  logic [31:0] z_pin_wd;
  logic        z_pin_we;

  logic [23:0] fifo_x [2];
  logic [31:0] fifo_z [2];
  logic [1:0]  fifo_count;
  logic        fifo_push;
  logic        fifo_pop;

  logic        lead_active;
  logic [3:0]  lead_count;
  logic        stream_active;
  logic [8:0]  stream_count;

  // Pack x into words
  always_ff @(posedge clk) begin
    if (x_valid && (x_index[1:0] != 2'd3)) begin
      x_lane[x_index[1:0]] <= x_data;
    end
    if (x_valid && (x_index[1:0] == 2'd3)) begin
      x_hold_word <= {x_data, x_lane[2], x_lane[1], x_lane[0]};
      x_hold_addr <= {blk_num, x_index[8:2]};
    end
  end

  // A held word is taken by the div2 edge that ends a phase-1 cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_hold_pending <= 1'b0;
    end else if (x_valid && (x_index[1:0] == 2'd3)) begin
      x_hold_pending <= 1'b1;
    end else if (div_phase == 2'd1) begin
      x_hold_pending <= 1'b0;
    end
  end

  // Pack z into words
  // The block number can be taken at z index 0: it moves only after the
  // block's last x sample, about 490 cycles later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_block <= '0;
    end else if (z_valid && (z_index == 9'd0)) begin
      z_block <= blk_num;
    end
  end

  always_ff @(posedge clk) begin
    if (z_valid && (z_index[1:0] != 2'd3)) begin
      z_lane[z_index[1:0]] <= z_data;
    end
    if (z_valid && (z_index[1:0] == 2'd3)) begin
      z_hold_word <= {z_data, z_lane[2], z_lane[1], z_lane[0]};
      z_hold_addr <= {z_block, z_index[8:2]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      z_hold_pending <= 1'b0;
    end else if (z_valid && (z_index[1:0] == 2'd3)) begin
      z_hold_pending <= 1'b1;
    end else if (div_phase == 2'd1) begin
      z_hold_pending <= 1'b0;
    end
  end

  // Read addresses: words 4 to 59 (A, steps 16 to 239), then 68 to 123 (B)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_block <= '0;
      read_word <= '0;
    end else if (hist_start) begin
      read_request <= 1'b1;
      read_block <= hist_num;
      read_word <= 7'd4;
    end else if (read_request && (div_phase == 2'd3)) begin
      if (read_word == 7'd123) begin
        read_request <= 1'b0;
      end
      if (read_word == 7'd59) begin
        read_word <= 7'd68;
      end else begin
        read_word <= read_word + 7'd1;
      end
    end
  end

  assign read_addr = {read_block, read_word};

  // SRAM pins: the div2 edge after a phase-1 cycle sets up the write slot,
  // the one after a phase-3 cycle sets up the read slot.
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      hx0_ce <= 1'b0;
      hx1_ce <= 1'b0;
      hz0_ce <= 1'b0;
      hz1_ce <= 1'b0;
      x_pin_we <= 1'b0;
      z_pin_we <= 1'b0;
    end else if (div_phase == 2'd1) begin
      hx0_ce <= x_hold_pending && !x_hold_addr[8];
      hx1_ce <= x_hold_pending && x_hold_addr[8];
      hz0_ce <= z_hold_pending && !z_hold_addr[8];
      hz1_ce <= z_hold_pending && z_hold_addr[8];
      x_pin_we <= 1'b1;
      z_pin_we <= 1'b1;
    end else begin
      hx0_ce <= read_request && !read_addr[8];
      hx1_ce <= read_request && read_addr[8];
      hz0_ce <= read_request && !read_addr[8];
      hz1_ce <= read_request && read_addr[8];
      x_pin_we <= 1'b0;
      z_pin_we <= 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (div_phase == 2'd1) begin
      x_pin_addr <= x_hold_addr[7:0];
      x_pin_wd <= x_hold_word;
      z_pin_addr <= z_hold_addr[7:0];
      z_pin_wd <= z_hold_word;
    end else begin
      x_pin_addr <= read_addr[7:0];
      z_pin_addr <= read_addr[7:0];
    end
  end

  assign hx0_we = x_pin_we;
  assign hx1_we = x_pin_we;
  assign hx0_addr = x_pin_addr;
  assign hx1_addr = x_pin_addr;
  assign hx0_wd = {8'd0, x_pin_wd};
  assign hx1_wd = {8'd0, x_pin_wd};
  assign hz0_we = z_pin_we;
  assign hz1_we = z_pin_we;
  assign hz0_addr = z_pin_addr;
  assign hz1_addr = z_pin_addr;
  assign hz0_wd = z_pin_wd;
  assign hz1_wd = z_pin_wd;

  // Read data: registered on the div2 edge after the read edge
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      read_issued <= 1'b0;
      read_done <= 1'b0;
      read_fresh <= 1'b0;
    end else begin
      read_issued <= (div_phase == 2'd3) && read_request;
      read_done <= read_issued;
      read_fresh <= read_done;
    end
  end

  always_ff @(posedge clk_div2) begin
    read_issued_upper <= read_addr[8];
    read_done_upper <= read_issued_upper;
    if (read_done) begin
      read_x_word <= read_done_upper ? hx1_rd[23:0] : hx0_rd[23:0];
      read_z_word <= read_done_upper ? hz1_rd : hz0_rd;
    end
  end

  // Word FIFO in the core domain, filled one core period after the div2 edge
  always_comb begin
    fifo_push = (div_phase == 2'd0) && read_fresh;
    fifo_pop = stream_active && (stream_count[1:0] == 2'd3);
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo_x[0] <= fifo_x[1];
      fifo_z[0] <= fifo_z[1];
    end
    if (fifo_push) begin
      if ((fifo_count == 2'd0) || ((fifo_count == 2'd1) && fifo_pop)) begin
        fifo_x[0] <= read_x_word;
        fifo_z[0] <= read_z_word;
      end else begin
        fifo_x[1] <= read_x_word;
        fifo_z[1] <= read_z_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || hist_start) begin
      fifo_count <= '0;
    end else if (fifo_push && !fifo_pop) begin
      fifo_count <= fifo_count + 2'd1;
    end else if (fifo_pop && !fifo_push) begin
      fifo_count <= fifo_count - 2'd1;
    end
  end

  // Sample stream in decision order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lead_active <= 1'b0;
      lead_count <= '0;
      stream_active <= 1'b0;
      stream_count <= '0;
    end else begin
      if (hist_start) begin
        lead_active <= 1'b1;
        lead_count <= 4'd1;
      end else if (lead_active) begin
        lead_count <= lead_count + 4'd1;
        if (lead_count == STREAM_LEAD) begin
          lead_active <= 1'b0;
          stream_active <= 1'b1;
          stream_count <= '0;
        end
      end
      if (stream_active) begin
        stream_count <= stream_count + 9'd1;
        if (stream_count == STREAM_LAST) begin
          stream_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !stream_active) begin
      hist_x <= '0;
      hist_z <= '0;
    end else begin
      hist_x <= fifo_x[0][6 * stream_count[1:0] +: 6];
      hist_z <= fifo_z[0][8 * stream_count[1:0] +: 8];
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

  // Two FIFO entries cover every divider phase
  fifo_no_underflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !stream_active || (fifo_count != 2'd0));
  fifo_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !fifo_push || fifo_pop || (fifo_count != 2'd2));
`endif

endmodule
