// Window writer. Each beat is registered and written as two 128-bit words into the idle window
// buffer of its list, so a beat is taken at most every second cycle. We keep the horizontal
// pair sums of each even row, and the odd row turns them into 16 decimated samples per beat.
// A decimated row travels 32 bits a cycle to an assembly register beside the decimated macros,
// which holds the 256-bit word until coarse reads leave the macro free.
module mmvd_window_writer (
  input              clk,
  input              reset_n,

  input              window_valid,
  input      [255:0] window_data,
  output reg         window_ready,

  input              write_buffer,
  input              write_free,
  output reg         loaded,
  output             active,

  output reg         win_write_enable_l0,
  output reg         win_write_enable_l1,
  output reg [7:0]   win_write_address,
  output reg [127:0] win_write_data,

  output reg         dec_write_request_l0,
  output reg         dec_write_request_l1,
  output reg [5:0]   dec_write_address,
  output reg [255:0] dec_write_data,
  input              dec_write_accept_l0,
  input              dec_write_accept_l1
);

  // beat position in the base: list, row, half
  reg  [7:0] beat_count;
  reg        tail_pending;
  wire       take;

  assign take = window_valid & window_ready;

  always @(posedge clk) begin
    if (!reset_n) begin
      beat_count <= 8'd0;
    end else if (take) begin
      beat_count <= beat_count + 8'd1;
    end
  end

  // from the last beat of a base until loaded, so the next base waits for a free buffer
  always @(posedge clk) begin
    if (!reset_n) begin
      tail_pending <= 1'b0;
    end else if (take && beat_count == 8'd255) begin
      tail_pending <= 1'b1;
    end else if (loaded) begin
      tail_pending <= 1'b0;
    end
  end

  // Window writes, the low word in the cycle after the beat is taken and the high word in the
  // next. The data registers load whenever ready is high, taken or not, so that the late
  // window_valid drives only a few control flops.
  reg [127:0] beat_upper;
  reg         write_first;
  reg  [1:0]  even_store;
  reg  [1:0]  odd_store;

  always @(posedge clk) begin
    if (window_ready) begin
      beat_upper <= window_data[255:128];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      write_first         <= 1'b0;
      even_store          <= 2'b00;
      odd_store           <= 2'b00;
      win_write_enable_l0 <= 1'b0;
      win_write_enable_l1 <= 1'b0;
    end else begin
      write_first <= take;
      even_store  <= {2{take & ~beat_count[1]}} & {beat_count[0], ~beat_count[0]};
      odd_store   <= {2{take & beat_count[1]}} & {beat_count[0], ~beat_count[0]};
      if (take) begin
        win_write_enable_l0 <= ~beat_count[7];
        win_write_enable_l1 <= beat_count[7];
      end else if (!write_first) begin
        win_write_enable_l0 <= 1'b0;
        win_write_enable_l1 <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (window_ready) begin
      win_write_data    <= window_data[127:0];
      win_write_address <= {beat_count[6:0], 1'b0};
    end else if (write_first) begin
      win_write_data       <= beat_upper;
      win_write_address[0] <= 1'b1;
    end
  end

  // decimation, in the cycle of the low word, when the whole beat is in registers
  wire [255:0] beat_samples;
  wire [143:0] pair_sums;
  wire [127:0] decimated;
  reg  [287:0] even_sums;

  assign beat_samples = {beat_upper, win_write_data};

  genvar column;
  generate
    for (column = 0; column < 16; column = column + 1) begin : g_column
      wire [9:0] total;

      assign pair_sums[9 * column +: 9] = {1'b0, beat_samples[16 * column +: 8]} + {1'b0, beat_samples[16 * column + 8 +: 8]};

      assign total = {1'b0, even_sums[9 * column +: 9]} + {1'b0, pair_sums[9 * column +: 9]} + 10'd2;

      assign decimated[8 * column +: 8] = total[9:2];
    end
  endgenerate

  // the first odd half moves the sums of the second half down, so both halves read one place
  always @(posedge clk) begin
    if (even_store[0]) begin
      even_sums[143:0] <= pair_sums;
    end else if (odd_store[0]) begin
      even_sums[143:0] <= even_sums[287:144];
    end
    if (even_store[1]) begin
      even_sums[287:144] <= pair_sums;
    end
  end

  // decimated row, eight 32-bit slots; a half is pending until its last slot is sent
  reg  [255:0] decimated_row;
  reg  [1:0]   half_pending;
  reg  [2:0]   send_slot;
  reg          link_stop;
  wire         send;
  wire         send_half_end;
  wire [1:0]   half_pending_next;

  assign send          = half_pending[send_slot[2]] & ~link_stop;
  assign send_half_end = send & (send_slot[1:0] == 2'd3);

  assign half_pending_next[0] = odd_store[0] | (half_pending[0] & ~(send_half_end & ~send_slot[2]));
  assign half_pending_next[1] = odd_store[1] | (half_pending[1] & ~(send_half_end & send_slot[2]));

  always @(posedge clk) begin
    if (odd_store[0]) begin
      decimated_row[127:0] <= decimated;
    end
    if (odd_store[1]) begin
      decimated_row[255:128] <= decimated;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      half_pending <= 2'b00;
      send_slot    <= 3'd0;
    end else begin
      half_pending <= half_pending_next;
      if (send) begin
        send_slot <= send_slot + 3'd1;
      end
    end
  end

  // link to the assembly register
  reg        serial_valid;
  reg [31:0] serial_data;

  always @(posedge clk) begin
    if (!reset_n) begin
      serial_valid <= 1'b0;
    end else begin
      serial_valid <= send;
    end
  end

  always @(posedge clk) begin
    if (send) begin
      serial_data <= decimated_row[32 * send_slot +: 32];
    end
  end

  // Link ready. The next beat is the first of a base only when the buffer is free and the
  // previous base is loaded, and an odd-row beat only when its half of the decimated row is sent.
  wire base_ok;
  wire decimated_ok;

  assign base_ok      = (beat_count != 8'd0) | (~tail_pending & write_free);
  assign decimated_ok = ~beat_count[1] | ~half_pending_next[beat_count[0]];

  always @(posedge clk) begin
    if (!reset_n) begin
      window_ready <= 1'b0;
    end else begin
      window_ready <= ~take & base_ok & decimated_ok;
    end
  end

  // Assembly side. A word that arrives while a complete row waits for the macro goes to a
  // two-word skid, because the stop reaches the sender a cycle late.
  reg  [31:0] skid_head;
  reg  [31:0] skid_tail;
  reg  [1:0]  skid_count;
  reg  [2:0]  fill_count;
  reg  [5:0]  row_count;
  wire        assembly_full;
  wire        written;
  wire        room;
  wire        from_skid;
  wire        from_link;
  wire        fill;
  wire        push;
  wire [31:0] fill_word;
  wire        full_next;
  wire [2:0]  fill_count_next;
  wire [1:0]  skid_count_next;
  wire [3:0]  space_next;

  assign assembly_full = dec_write_request_l0 | dec_write_request_l1;
  assign written       = (dec_write_request_l0 & dec_write_accept_l0) | (dec_write_request_l1 & dec_write_accept_l1);
  assign room          = ~assembly_full | written;
  assign from_skid     = room & (skid_count != 2'd0);
  assign from_link     = room & (skid_count == 2'd0) & serial_valid;
  assign fill          = from_skid | from_link;
  assign push          = serial_valid & ~from_link;
  assign fill_word     = (skid_count != 2'd0) ? skid_head : serial_data;

  assign full_next       = (assembly_full & ~written) | (fill & fill_count == 3'd7);
  assign fill_count_next = fill ? fill_count + 3'd1 : fill_count;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, from_skid};

  // room left for the word on the link and the one the sender may still launch
  assign space_next = (full_next ? 4'd0 : 4'd8 - {1'b0, fill_count_next}) + 4'd2 - {2'b00, skid_count_next};

  always @(posedge clk) begin
    if (from_skid && skid_count == 2'd2) begin
      skid_head <= skid_tail;
    end else if (push && (skid_count == 2'd0 || from_skid)) begin
      skid_head <= serial_data;
    end
  end

  always @(posedge clk) begin
    if (push && (skid_count == 2'd2 || (skid_count == 2'd1 && !from_skid))) begin
      skid_tail <= serial_data;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      skid_count <= 2'd0;
      fill_count <= 3'd0;
      link_stop  <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      fill_count <= fill_count_next;
      link_stop  <= space_next < 4'd2;
    end
  end

  always @(posedge clk) begin
    if (fill) begin
      dec_write_data <= {fill_word, dec_write_data[255:32]};
    end
  end

  // decimated writes, L0 rows 0 to 31 and then L1 rows 0 to 31
  always @(posedge clk) begin
    if (!reset_n) begin
      dec_write_request_l0 <= 1'b0;
      dec_write_request_l1 <= 1'b0;
    end else if (fill && fill_count == 3'd7) begin
      dec_write_request_l0 <= ~row_count[5];
      dec_write_request_l1 <= row_count[5];
    end else if (written) begin
      dec_write_request_l0 <= 1'b0;
      dec_write_request_l1 <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (fill && fill_count == 3'd7) begin
      dec_write_address <= {write_buffer, row_count[4:0]};
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      row_count <= 6'd0;
      loaded    <= 1'b0;
    end else begin
      if (written) begin
        row_count <= row_count + 6'd1;
      end
      loaded <= written & (row_count == 6'd63);
    end
  end

  // Keeps the gated clock running while a beat can be taken (ready is high or rises at the
  // next edge) and until every write of a taken beat is done. It does not read window_valid,
  // which arrives late in the cycle, so the gate's enable comes from registers. With ready
  // low, take is low, so base_ok and decimated_ok alone give the next ready.
  assign active = window_ready | (base_ok & decimated_ok)
                | write_first | win_write_enable_l0 | win_write_enable_l1 | (|half_pending)
                | serial_valid | (skid_count != 2'd0) | (fill_count != 3'd0) | assembly_full
                | tail_pending | loaded;

endmodule
