// Original writer. Rows are taken in pairs, and the second row of a pair completes the word
// {row 2r+1, row 2r} at address r of the write half. In the next cycle the pair's decimated row
// is formed from that word, and four decimated rows make word 8 or 9. One request register
// drives the macro and holds its word until the write is accepted.
module mmvd_original_writer (
  input              clk,
  input              reset_n,

  input              original_valid,
  input      [127:0] original_data,
  output reg         original_ready,

  input              write_half,
  input              write_free,
  output reg         loaded,
  output             active,

  output reg         orig_write_request,
  output reg [5:0]   orig_write_address,
  output reg [255:0] orig_write_data,
  input              orig_write_accept
);

  reg  [3:0] row_count;
  reg        tail_pending;
  wire       take;
  wire       take_odd;

  assign take     = original_valid & original_ready;
  assign take_odd = take & row_count[0];

  always @(posedge clk) begin
    if (!reset_n) begin
      row_count <= 4'd0;
    end else if (take) begin
      row_count <= row_count + 4'd1;
    end
  end

  // from the last row of a unit until loaded, so the next unit waits for a free half
  always @(posedge clk) begin
    if (!reset_n) begin
      tail_pending <= 1'b0;
    end else if (take_odd && row_count == 4'd15) begin
      tail_pending <= 1'b1;
    end else if (loaded) begin
      tail_pending <= 1'b0;
    end
  end

  // Data registers load whenever ready is high, taken or not, so that the late original_valid
  // drives only a few control flops. A row that is not taken is loaded again.
  reg [127:0] even_row;

  always @(posedge clk) begin
    if (original_ready && !row_count[0]) begin
      even_row <= original_data;
    end
  end

  // decimated row of the pair just written, from the request register
  reg          decimate_pending;
  reg  [2:0]   decimate_pair;
  reg  [255:0] decimated_word;
  reg          decimated_full;
  reg          decimated_upper;
  wire [63:0]  decimated_row;

  genvar column;
  generate
    for (column = 0; column < 8; column = column + 1) begin : g_column
      wire [9:0] total;

      assign total = {2'b00, orig_write_data[16 * column +: 8]} + {2'b00, orig_write_data[16 * column + 8 +: 8]}
                   + {2'b00, orig_write_data[128 + 16 * column +: 8]} + {2'b00, orig_write_data[128 + 16 * column + 8 +: 8]}
                   + 10'd2;

      assign decimated_row[8 * column +: 8] = total[9:2];
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      decimate_pending <= 1'b0;
    end else begin
      decimate_pending <= take_odd;
    end
  end

  always @(posedge clk) begin
    if (original_ready && row_count[0]) begin
      decimate_pair <= row_count[3:1];
    end
  end

  // one enable per row, so that no part-select has a computed start
  integer pair;

  always @(posedge clk) begin
    for (pair = 0; pair < 4; pair = pair + 1) begin
      if (decimate_pending && {30'd0, decimate_pair[1:0]} == pair) begin
        decimated_word[64 * pair +: 64] <= decimated_row;
      end
    end
  end

  // one request register for pair words and finished decimated words
  wire written;
  wire request_free;
  wire move;
  wire request_next;
  wire decimated_full_next;

  assign written      = orig_write_request & orig_write_accept;
  assign request_free = ~orig_write_request | written;
  assign move         = decimated_full & request_free;

  assign request_next        = take_odd | move | (orig_write_request & ~written);
  assign decimated_full_next = (decimate_pending & decimate_pair[1:0] == 2'd3) | (decimated_full & ~move);

  always @(posedge clk) begin
    if (!reset_n) begin
      decimated_full <= 1'b0;
    end else begin
      decimated_full <= decimated_full_next;
    end
  end

  always @(posedge clk) begin
    if (decimate_pending) begin
      decimated_upper <= decimate_pair[2];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      orig_write_request <= 1'b0;
    end else begin
      orig_write_request <= request_next;
    end
  end

  // an odd row is ready only while no word waits, so the two loads never meet
  always @(posedge clk) begin
    if (original_ready && row_count[0]) begin
      orig_write_data    <= {original_data, even_row};
      orig_write_address <= {write_half, 2'b00, row_count[3:1]};
    end else if (move) begin
      orig_write_data    <= decimated_word;
      orig_write_address <= {write_half, 4'b0100, decimated_upper};
    end
  end

  // ten words per unit
  reg [3:0] write_count;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_count <= 4'd0;
      loaded      <= 1'b0;
    end else begin
      if (written) begin
        write_count <= (write_count == 4'd9) ? 4'd0 : write_count + 4'd1;
      end
      loaded <= written & (write_count == 4'd9);
    end
  end

  // Link ready. An odd row needs the request register and the decimated word free, because
  // its word is loaded when it is taken and its decimated row in the cycle after.
  wire odd_ok;
  wire next_odd;
  wire even_ok;

  assign odd_ok   = ~request_next & ~decimated_full_next;
  assign next_odd = row_count[0] ^ take;
  assign even_ok  = take ? (row_count != 4'd15) : ((row_count != 4'd0) | (~tail_pending & write_free));

  always @(posedge clk) begin
    if (!reset_n) begin
      original_ready <= 1'b0;
    end else begin
      original_ready <= next_odd ? odd_ok : even_ok;
    end
  end

  // Keeps the gated clock running while a row can be taken (ready is high or rises at the
  // next edge) and until every write of a taken row is done. It does not read
  // original_valid, which arrives late in the cycle, so the gate's enable comes from
  // registers. With ready low, take is low, and the next ready is ready_idle.
  wire request_idle;
  wire ready_idle;

  assign request_idle = move | (orig_write_request & ~written);
  assign ready_idle   = row_count[0] ? (~request_idle & ~decimated_full_next)
                                     : ((row_count != 4'd0) | (~tail_pending & write_free));

  assign active = original_ready | ready_idle
                | orig_write_request | decimate_pending | decimated_full | tail_pending | loaded;

endmodule
