// FRAGARIA-MMVD merge-with-MVD offset search engine, top level
module fragaria_mmvd #(
  parameter FINE_LANES = 5
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  input          window_valid,
  input  [255:0] window_data,
  output         window_ready,

  input          command_valid,
  input  [127:0] command_data,
  output         command_ready,

  input          original_valid,
  input  [127:0] original_data,
  output         original_ready,

  output         result_valid,
  output [63:0]  result_data,
  input          result_ready,

  input          hsel,
  input  [11:0]  haddr,
  input  [1:0]   htrans,
  input          hwrite,
  input  [2:0]   hsize,
  input  [31:0]  hwdata,
  input          hready,
  output [31:0]  hrdata,
  output         hreadyout,
  output         hresp,

  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam LAG = (FINE_LANES <= 6) ? 2 : 3;
  localparam LANE_LATENCY = 8;
  localparam LANE_CONFIG_BITS = 24;

  // scan chains are stitched in the layout
  assign scan_out = 16'd0;

  // resets
  wire reset_n;
  wire compute_reset_hclk_n;

  mmvd_reset_sync u_reset_sync_clk (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reset_n)
  );

  mmvd_reset_sync u_reset_sync_hclk (
    .clk         (hclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (compute_reset_hclk_n)
  );

  // fabric registers
  wire [11:0] lambda0;
  wire [11:0] lambda1;
  wire [55:0] rate0;
  wire [55:0] rate1;
  wire        commit_start;
  wire        commit_bank;
  wire        commit_pending;
  wire        commit_aborted;
  wire [1:0]  bank_valid;
  wire        result_count_increment;

  mmvd_ahb_regs #(
    .FINE_LANES (FINE_LANES)
  ) u_ahb_regs (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .hsel                   (hsel),
    .haddr                  (haddr),
    .htrans                 (htrans),
    .hwrite                 (hwrite),
    .hsize                  (hsize),
    .hwdata                 (hwdata),
    .hready                 (hready),
    .hrdata                 (hrdata),
    .hreadyout              (hreadyout),
    .hresp                  (hresp),
    .lambda0                (lambda0),
    .lambda1                (lambda1),
    .rate0                  (rate0),
    .rate1                  (rate1),
    .commit_start           (commit_start),
    .commit_bank            (commit_bank),
    .commit_pending         (commit_pending),
    .commit_aborted         (commit_aborted),
    .bank_valid             (bank_valid),
    .result_count_increment (result_count_increment)
  );

  // configuration crossing
  wire [23:0]  shadow_lambda;
  wire [111:0] shadow_rate;
  wire [1:0]   shadow_valid;
  wire [1:0]   copy_pending;
  wire [1:0]   bank_busy;
  wire         result_taken;

  mmvd_config_sync u_config_sync (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .compute_reset_hclk_n   (compute_reset_hclk_n),
    .lambda0                (lambda0),
    .lambda1                (lambda1),
    .rate0                  (rate0),
    .rate1                  (rate1),
    .commit_start           (commit_start),
    .commit_bank            (commit_bank),
    .commit_pending         (commit_pending),
    .commit_aborted         (commit_aborted),
    .bank_valid             (bank_valid),
    .result_count_increment (result_count_increment),
    .clk                    (clk),
    .reset_n                (reset_n),
    .shadow_lambda          (shadow_lambda),
    .shadow_rate            (shadow_rate),
    .shadow_valid           (shadow_valid),
    .copy_pending           (copy_pending),
    .bank_busy              (bank_busy),
    .result_taken           (result_taken)
  );

  // clock gates
  wire window_clock_enable;
  wire original_clock_enable;
  wire coarse_clock_enable;
  wire source_clock_enable;
  wire cost_clock_enable;
  wire surface_clock_enable;
  wire [FINE_LANES-1:0] lane_clock_enable;
  wire window_writer_active;
  wire original_writer_active;
  wire [FINE_LANES-1:0] lane_enable;

  wire window_clk;
  wire original_clk;
  wire coarse_clk;
  wire source_clk;
  wire cost_clk;
  wire surface_clk;
  wire [FINE_LANES-1:0] lane_clk;

  wire search_enable;
  wire result_valid_int;

  // every enable is forced on in reset, so gated registers see their synchronous reset
  // The writers' enables come from their own registers, not from the late link valids.
  assign window_clock_enable   = window_writer_active | ~reset_n;
  assign original_clock_enable = original_writer_active | ~reset_n;
  assign coarse_clock_enable   = search_enable | ~reset_n;
  assign source_clock_enable   = search_enable | ~reset_n;
  assign surface_clock_enable  = search_enable | ~reset_n;
  assign cost_clock_enable     = search_enable | result_valid_int | ~reset_n;

  mmvd_clock_gate u_cg_window (
    .clk       (clk),
    .enable    (window_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  mmvd_clock_gate u_cg_original (
    .clk       (clk),
    .enable    (original_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (original_clk)
  );

  mmvd_clock_gate u_cg_coarse (
    .clk       (clk),
    .enable    (coarse_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (coarse_clk)
  );

  mmvd_clock_gate u_cg_source (
    .clk       (clk),
    .enable    (source_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (source_clk)
  );

  mmvd_clock_gate u_cg_cost (
    .clk       (clk),
    .enable    (cost_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (cost_clk)
  );

  mmvd_clock_gate u_cg_surface (
    .clk       (clk),
    .enable    (surface_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (surface_clk)
  );

  // window writer
  wire         window_write_buffer;
  wire         window_write_free;
  wire         window_loaded;
  wire         window_ready_int;
  wire         win_write_enable_l0;
  wire         win_write_enable_l1;
  wire [7:0]   win_write_address;
  wire [127:0] win_write_data;
  wire         dec_write_request_l0;
  wire         dec_write_request_l1;
  wire [5:0]   dec_write_address;
  wire [255:0] dec_write_data;
  wire         dec_write_accept_l0;
  wire         dec_write_accept_l1;

  mmvd_window_writer u_window_writer (
    .clk                  (window_clk),
    .reset_n              (reset_n),
    .window_valid         (window_valid),
    .window_data          (window_data),
    .window_ready         (window_ready_int),
    .write_buffer         (window_write_buffer),
    .write_free           (window_write_free),
    .loaded               (window_loaded),
    .active               (window_writer_active),
    .win_write_enable_l0  (win_write_enable_l0),
    .win_write_enable_l1  (win_write_enable_l1),
    .win_write_address    (win_write_address),
    .win_write_data       (win_write_data),
    .dec_write_request_l0 (dec_write_request_l0),
    .dec_write_request_l1 (dec_write_request_l1),
    .dec_write_address    (dec_write_address),
    .dec_write_data       (dec_write_data),
    .dec_write_accept_l0  (dec_write_accept_l0),
    .dec_write_accept_l1  (dec_write_accept_l1)
  );

  // original writer
  wire         orig_write_half;
  wire         orig_write_free;
  wire         orig_loaded;
  wire         original_ready_int;
  wire         orig_write_request;
  wire [5:0]   orig_write_address;
  wire [255:0] orig_write_data;
  wire         orig_write_accept;

  mmvd_original_writer u_original_writer (
    .clk                (original_clk),
    .reset_n            (reset_n),
    .original_valid     (original_valid),
    .original_data      (original_data),
    .original_ready     (original_ready_int),
    .write_half         (orig_write_half),
    .write_free         (orig_write_free),
    .loaded             (orig_loaded),
    .active             (original_writer_active),
    .orig_write_request (orig_write_request),
    .orig_write_address (orig_write_address),
    .orig_write_data    (orig_write_data),
    .orig_write_accept  (orig_write_accept)
  );

  // sequencer
  wire         command_ready_int;
  wire [11:0]  unit_tag;
  wire         unit_bank;
  wire         base_index;
  wire [7:0]   base_fraction;
  wire         read_buffer;
  wire         read_half;
  wire         coarse_start;
  wire         coarse_done;
  wire [3:0]   coarse_winner;
  wire         fine_done;
  wire [5:0]   fine_winner;
  wire         base_done;

  mmvd_sequencer u_sequencer (
    .clk                   (clk),
    .reset_n               (reset_n),
    .command_valid         (command_valid),
    .command_data          (command_data),
    .command_ready         (command_ready_int),
    .window_loaded         (window_loaded),
    .window_write_buffer   (window_write_buffer),
    .window_write_free     (window_write_free),
    .orig_loaded           (orig_loaded),
    .orig_write_half       (orig_write_half),
    .orig_write_free       (orig_write_free),
    .shadow_valid          (shadow_valid),
    .copy_pending          (copy_pending),
    .bank_busy             (bank_busy),
    .unit_tag              (unit_tag),
    .unit_bank             (unit_bank),
    .base_index            (base_index),
    .base_fraction         (base_fraction),
    .read_buffer           (read_buffer),
    .read_half             (read_half),
    .coarse_start          (coarse_start),
    .coarse_done           (coarse_done),
    .fine_done             (fine_done),
    .base_done             (base_done),
    .search_enable         (search_enable)
  );

  // coarse array
  wire         coarse_dec_read_enable;
  wire [5:0]   coarse_dec_read_address_l0;
  wire [5:0]   coarse_dec_read_address_l1;
  wire [255:0] dec_read_data_l0;
  wire [255:0] dec_read_data_l1;
  wire         coarse_orig_read_enable;
  wire [5:0]   coarse_orig_read_address;
  wire [255:0] orig_read_data;

  mmvd_coarse_array u_coarse_array (
    .clk               (coarse_clk),
    .reset_n           (reset_n),
    .start             (coarse_start),
    .read_buffer       (read_buffer),
    .read_half         (read_half),
    .dec_read_enable   (coarse_dec_read_enable),
    .dec_read_address_l0 (coarse_dec_read_address_l0),
    .dec_read_address_l1 (coarse_dec_read_address_l1),
    .dec_read_data_l0  (dec_read_data_l0),
    .dec_read_data_l1  (dec_read_data_l1),
    .orig_read_enable  (coarse_orig_read_enable),
    .orig_read_address (coarse_orig_read_address),
    .orig_read_data    (orig_read_data),
    .done              (coarse_done),
    .winner            (coarse_winner)
  );

  // fine source
  wire         source_win_read_enable;
  wire [7:0]   source_win_read_address_l0;
  wire [7:0]   source_win_read_address_l1;
  wire [127:0] win_read_data_l0;
  wire [127:0] win_read_data_l1;
  wire         source_orig_read_enable;
  wire [5:0]   source_orig_read_address;
  wire         row_valid;
  wire         row_first;
  wire [199:0] row_l0;
  wire [199:0] row_l1;
  wire [127:0] orig_row;
  wire [FINE_LANES*LANE_CONFIG_BITS-1:0] lane_config;
  wire         pass_done;
  wire         pass_bilateral;
  wire         pass_last;
  wire [2:0]   pass_index;
  wire [FINE_LANES*6-1:0] pass_candidates;

  mmvd_fine_source #(
    .FINE_LANES   (FINE_LANES),
    .LAG          (LAG),
    .LANE_LATENCY (LANE_LATENCY)
  ) u_fine_source (
    .clk                  (source_clk),
    .reset_n              (reset_n),
    .fine_start           (coarse_done),
    .coarse_winner        (coarse_winner),
    .base_fraction        (base_fraction),
    .read_buffer          (read_buffer),
    .read_half            (read_half),
    .bilateral_start      (fine_done),
    .fine_winner          (fine_winner),
    .win_read_enable      (source_win_read_enable),
    .win_read_address_l0  (source_win_read_address_l0),
    .win_read_address_l1  (source_win_read_address_l1),
    .win_read_data_l0     (win_read_data_l0),
    .win_read_data_l1     (win_read_data_l1),
    .orig_read_enable     (source_orig_read_enable),
    .orig_read_address    (source_orig_read_address),
    .orig_read_data       (orig_read_data),
    .row_valid            (row_valid),
    .row_first            (row_first),
    .row_l0               (row_l0),
    .row_l1               (row_l1),
    .orig_row             (orig_row),
    .lane_config          (lane_config),
    .lane_enable          (lane_enable),
    .pass_done            (pass_done),
    .pass_bilateral       (pass_bilateral),
    .pass_last            (pass_last),
    .pass_index           (pass_index),
    .pass_candidates      (pass_candidates)
  );

  // fine lanes
  wire [FINE_LANES*16-1:0] lane_sad;

  genvar lane;
  generate
    for (lane = 0; lane < FINE_LANES; lane = lane + 1) begin : g_lane
      assign lane_clock_enable[lane] = lane_enable[lane] | ~reset_n;

      mmvd_clock_gate u_cg_lane (
        .clk       (clk),
        .enable    (lane_clock_enable[lane]),
        .scan_en   (scan_en),
        .gated_clk (lane_clk[lane])
      );

      mmvd_fine_lane #(
        .LAG          (LAG),
        .LANE_LATENCY (LANE_LATENCY)
      ) u_lane (
        .clk       (lane_clk[lane]),
        .reset_n   (reset_n),
        .row_valid (row_valid),
        .row_first (row_first),
        .row_l0    (row_l0),
        .row_l1    (row_l1),
        .orig_row  (orig_row),
        .config_in (lane_config[lane*LANE_CONFIG_BITS +: LANE_CONFIG_BITS]),
        .sad       (lane_sad[lane*16 +: 16])
      );
    end
  endgenerate

  // error surface
  wire       surface_done;
  wire [6:0] refine_x;
  wire [6:0] refine_y;

  mmvd_error_surface u_error_surface (
    .clk            (surface_clk),
    .reset_n        (reset_n),
    .bilateral_start(fine_done),
    .pass_done      (pass_done),
    .pass_bilateral (pass_bilateral),
    .pass_index     (pass_index),
    .lane_sad       (lane_sad[5*16-1:0]),
    .done           (surface_done),
    .refine_x       (refine_x),
    .refine_y       (refine_y)
  );

  // cost unit and result link

  mmvd_cost_unit #(
    .FINE_LANES (FINE_LANES)
  ) u_cost_unit (
    .clk             (cost_clk),
    .reset_n         (reset_n),
    .coarse_done     (coarse_done),
    .coarse_winner   (coarse_winner),
    .unit_tag        (unit_tag),
    .unit_bank       (unit_bank),
    .base_index      (base_index),
    .shadow_lambda   (shadow_lambda),
    .shadow_rate     (shadow_rate),
    .lane_sad        (lane_sad),
    .pass_done       (pass_done),
    .pass_bilateral  (pass_bilateral),
    .pass_last       (pass_last),
    .pass_candidates (pass_candidates),
    .fine_done       (fine_done),
    .fine_winner     (fine_winner),
    .surface_done    (surface_done),
    .refine_x        (refine_x),
    .refine_y        (refine_y),
    .result_valid    (result_valid_int),
    .result_data     (result_data),
    .result_ready    (result_ready),
    .base_done       (base_done),
    .result_taken    (result_taken)
  );

  // link handshakes are cut as soon as the reset asserts
  assign window_ready   = window_ready_int & reset_n;
  assign original_ready = original_ready_int & reset_n;
  assign command_ready  = command_ready_int & reset_n;
  assign result_valid   = result_valid_int & reset_n;

  // window buffers: buffer h is macro _a (h = 0) or _b (h = 1)
  wire [127:0] win_read_data_l0_a;
  wire [127:0] win_read_data_l0_b;
  wire [127:0] win_read_data_l1_a;
  wire [127:0] win_read_data_l1_b;
  wire         win_write_accept_l0_a;
  wire         win_write_accept_l0_b;
  wire         win_write_accept_l1_a;
  wire         win_write_accept_l1_b;

  mmvd_sram_256x128 u_win_l0_a (
    .clk           (clk),
    .read_enable   (source_win_read_enable & ~read_buffer),
    .read_address  (source_win_read_address_l0),
    .read_data     (win_read_data_l0_a),
    .write_enable  (win_write_enable_l0 & ~window_write_buffer),
    .write_address (win_write_address),
    .write_data    (win_write_data),
    .write_accept  (win_write_accept_l0_a)
  );

  mmvd_sram_256x128 u_win_l0_b (
    .clk           (clk),
    .read_enable   (source_win_read_enable & read_buffer),
    .read_address  (source_win_read_address_l0),
    .read_data     (win_read_data_l0_b),
    .write_enable  (win_write_enable_l0 & window_write_buffer),
    .write_address (win_write_address),
    .write_data    (win_write_data),
    .write_accept  (win_write_accept_l0_b)
  );

  mmvd_sram_256x128 u_win_l1_a (
    .clk           (clk),
    .read_enable   (source_win_read_enable & ~read_buffer),
    .read_address  (source_win_read_address_l1),
    .read_data     (win_read_data_l1_a),
    .write_enable  (win_write_enable_l1 & ~window_write_buffer),
    .write_address (win_write_address),
    .write_data    (win_write_data),
    .write_accept  (win_write_accept_l1_a)
  );

  mmvd_sram_256x128 u_win_l1_b (
    .clk           (clk),
    .read_enable   (source_win_read_enable & read_buffer),
    .read_address  (source_win_read_address_l1),
    .read_data     (win_read_data_l1_b),
    .write_enable  (win_write_enable_l1 & window_write_buffer),
    .write_address (win_write_address),
    .write_data    (win_write_data),
    .write_accept  (win_write_accept_l1_b)
  );

  // the read buffer changes only between bases, after the last read returns
  assign win_read_data_l0 = read_buffer ? win_read_data_l0_b : win_read_data_l0_a;
  assign win_read_data_l1 = read_buffer ? win_read_data_l1_b : win_read_data_l1_a;

  // decimated levels, one macro per list, buffer h in address half h
  mmvd_sram_64x256 u_dec_l0 (
    .clk           (clk),
    .read_enable   (coarse_dec_read_enable),
    .read_address  (coarse_dec_read_address_l0),
    .read_data     (dec_read_data_l0),
    .write_enable  (dec_write_request_l0),
    .write_address (dec_write_address),
    .write_data    (dec_write_data),
    .write_accept  (dec_write_accept_l0)
  );

  mmvd_sram_64x256 u_dec_l1 (
    .clk           (clk),
    .read_enable   (coarse_dec_read_enable),
    .read_address  (coarse_dec_read_address_l1),
    .read_data     (dec_read_data_l1),
    .write_enable  (dec_write_request_l1),
    .write_address (dec_write_address),
    .write_data    (dec_write_data),
    .write_accept  (dec_write_accept_l1)
  );

  // original, shared by the coarse load and the fine source, which never read together
  wire       orig_read_enable;
  wire [5:0] orig_read_address;

  assign orig_read_enable  = coarse_orig_read_enable | source_orig_read_enable;
  assign orig_read_address = coarse_orig_read_enable ? coarse_orig_read_address : source_orig_read_address;

  mmvd_sram_64x256 u_orig (
    .clk           (clk),
    .read_enable   (orig_read_enable),
    .read_address  (orig_read_address),
    .read_data     (orig_read_data),
    .write_enable  (orig_write_request),
    .write_address (orig_write_address),
    .write_data    (orig_write_data),
    .write_accept  (orig_write_accept)
  );

endmodule
