// Core side of the register port. An access from the fabric side arrives as a
// four-phase request with its word, write flag and write data held stable, is
// carried out at the edge after the synchronized request is seen, and is answered
// by raising the acknowledge together with the read data register. The handshake
// runs through a core reset, which answers the access with an error flag and
// writes nothing, so an access is never lost or repeated on this side.
module l2s_core_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [3:0]  word,
  input  logic        write,
  input  logic [7:0]  write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic [1:0]  count_read,
  input  logic [1:0]  count_write,
  input  logic [1:0]  count_fill,
  input  logic [1:0]  count_evict,
  input  logic [7:0]  count_split,
  input  logic [7:0]  count_walk,
  input  logic        count_release,
  input  logic        count_hold,
  input  logic [7:0]  ack_error,

  input  logic [5:0]  open_epoch,
  input  logic [5:0]  oldest_epoch,
  input  logic [5:0]  closed_count,
  output logic [7:0]  starve_limit
);

  localparam logic [3:0] WORD_CONTROL = 4'd1;
  localparam logic [3:0] WORD_EPOCH0 = 4'd2;
  localparam logic [3:0] WORD_EPOCH1 = 4'd3;
  localparam logic [3:0] WORD_COUNTERS = 4'd4;
  localparam logic [3:0] WORD_ERROR = 4'd12;

  // Counters in register order: reads, writes, fills, evicts, splits, walks,
  // releases, holds
  localparam int COUNTERS = 8;

  logic        request_sync;
  logic        strobe;
  logic        write_strobe;
  logic [31:0] read_value;
  logic [2:0]  counter_index;
  logic        answer_clk;

  logic [1:0]  read_q;
  logic [1:0]  write_q;
  logic [1:0]  fill_q;
  logic [1:0]  evict_q;
  logic [7:0]  split_q;
  logic [7:0]  walk_q;
  logic        release_q;
  logic        hold_q;
  logic [7:0]  ack_error_q;

  logic [COUNTERS-1:0][3:0]  increment;
  logic [COUNTERS-1:0][31:0] counter_q;
  logic [7:0]  control_q;
  logic [7:0]  error_q;

  function automatic logic [3:0] ones(logic [7:0] bits);
    ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      ones = ones + {3'd0, bits[i]};
    end
  endfunction

  // Handshake
  // acknowledge follows the synchronized request one edge later, so the access
  // happens at the one edge where the request is up and the acknowledge is not.
  l2s_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign strobe = request_sync & ~acknowledge;
  assign write_strobe = strobe & write & rst_n;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  // Answer
  l2s_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (strobe),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    read_data <= read_value;
    read_error <= ~rst_n;
  end

  // Read select
  assign counter_index = 3'(word - WORD_COUNTERS);

  always_comb begin
    read_value = 32'd0;
    if (word == WORD_CONTROL) begin
      read_value = {24'd0, control_q};
    end else if (word == WORD_EPOCH0) begin
      read_value = {13'd0, closed_count[2:0], 5'd0, oldest_epoch[2:0], 5'd0, open_epoch[2:0]};
    end else if (word == WORD_EPOCH1) begin
      read_value = {13'd0, closed_count[5:3], 5'd0, oldest_epoch[5:3], 5'd0, open_epoch[5:3]};
    end else if (word == WORD_ERROR) begin
      read_value = {24'd0, error_q};
    end else if (word >= WORD_COUNTERS && word < WORD_ERROR) begin
      read_value = counter_q[counter_index];
    end
  end

  // Event capture
  // The pulses come from across the spine, so they get a register of their own
  // before the counter adders.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      write_q <= '0;
      fill_q <= '0;
      evict_q <= '0;
      split_q <= '0;
      walk_q <= '0;
      release_q <= 1'b0;
      hold_q <= 1'b0;
      ack_error_q <= '0;
    end else begin
      read_q <= count_read;
      write_q <= count_write;
      fill_q <= count_fill;
      evict_q <= count_evict;
      split_q <= count_split;
      walk_q <= count_walk;
      release_q <= count_release;
      hold_q <= count_hold;
      ack_error_q <= ack_error;
    end
  end

  // Event counters
  assign increment[0] = ones({6'd0, read_q});
  assign increment[1] = ones({6'd0, write_q});
  assign increment[2] = ones({6'd0, fill_q});
  assign increment[3] = ones({6'd0, evict_q});
  assign increment[4] = ones(split_q);
  assign increment[5] = ones(walk_q);
  assign increment[6] = {3'd0, release_q};
  assign increment[7] = {3'd0, hold_q};

  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic        gated_clk;
    logic [31:0] value_q;

    l2s_clock_gate u_gate (
      .clk       (clk),
      .enable    (increment[c] != 4'd0 || !rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value_q <= 32'd0;
      end else begin
        value_q <= value_q + {28'd0, increment[c]};
      end
    end

    assign counter_q[c] = value_q;
  end

  // Control and error status
  // A new acknowledge error wins over a clear of the same bit in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 8'd32;
      error_q <= 8'd0;
    end else begin
      if (write_strobe && word == WORD_CONTROL) begin
        control_q <= write_data;
      end
      if (write_strobe && word == WORD_ERROR) begin
        error_q <= (error_q & ~write_data) | ack_error_q;
      end else begin
        error_q <= error_q | ack_error_q;
      end
    end
  end

  assign starve_limit = control_q;

endmodule
