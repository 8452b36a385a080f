// Downlink beamformer top with the U-plane data path, the beam path and the row of eight tiles.
module dbf_top (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            hclk,
  input  logic                            hresetn,
  input  logic                            scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]                     scan_in,            // bits 10:8 are connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [10:0]                     scan_out,

  input  logic [63:0]                     up_data,
  input  logic                            up_valid,
  input  logic                            up_first,
  output logic                            up_ready,

  input  logic [63:0]                     cp_data,
  input  logic                            cp_valid,
  input  logic                            cp_first,
  output logic                            cp_ready,

  output logic [dbf_pkg::LANES*32-1:0]    out_data,
  output logic                            out_valid,
  output logic                            out_first,
  output logic                            out_last,
  input  logic                            out_ready,

  input  logic                            ahb_sel,
  input  logic [11:0]                     ahb_addr,
  input  logic [1:0]                      ahb_trans,
  input  logic                            ahb_write,
  input  logic [2:0]                      ahb_size,
  input  logic [2:0]                      ahb_burst,
  input  logic [3:0]                      ahb_prot,
  input  logic [31:0]                     ahb_wdata,
  input  logic                            ahb_ready,
  output logic                            ahb_readyout,
  output logic                            ahb_resp,
  output logic [31:0]                     ahb_rdata
);

  import dbf_pkg::*;

  // U-PLANE FEEDER
  logic [1:0]  feed_kind;
  logic [17:0] feed_mantissa;
  logic [3:0]  feed_exponent;
  logic        feed_layer_start;
  logic [3:0]  feed_re;
  logic [2:0]  feed_layer;
  logic [15:0] feed_info;
  logic        feed_go;
  logic        up_frame_error;

  dbf_uplane_feeder u_uplane_feeder (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .up_data          (up_data),
    .up_valid         (up_valid),
    .up_first         (up_first),
    .up_ready         (up_ready),
    .feed_go          (feed_go),
    .feed_kind        (feed_kind),
    .feed_mantissa    (feed_mantissa),
    .feed_exponent    (feed_exponent),
    .feed_layer_start (feed_layer_start),
    .feed_re          (feed_re),
    .feed_layer       (feed_layer),
    .feed_info        (feed_info),
    .up_frame_error   (up_frame_error)
  );

  // DECOMPRESSOR
  logic [1:0]  word_kind;
  logic [31:0] word_data;
  logic [3:0]  word_re;
  logic [2:0]  word_layer;
  logic        up_exponent_error;

  dbf_decompressor u_decompressor (
    .clk               (clk),
    .rst_n             (rst_n),
    .feed_kind         (feed_kind),
    .feed_mantissa     (feed_mantissa),
    .feed_exponent     (feed_exponent),
    .feed_layer_start  (feed_layer_start),
    .feed_re           (feed_re),
    .feed_layer        (feed_layer),
    .feed_info         (feed_info),
    .word_kind         (word_kind),
    .word_data         (word_data),
    .word_re           (word_re),
    .word_layer        (word_layer),
    .up_exponent_error (up_exponent_error)
  );

  // STAGING BUFFER
  logic        read_request;
  logic        read_bank;
  logic [7:0]  read_address;
  logic [31:0] read_word;
  logic        head_valid;
  logic [1:0]  head_index;
  logic [3:0]  head_symbol;
  logic [8:0]  head_number;
  logic        head_section_first;
  logic        head_section_last;
  logic        head_missing;
  logic        head_take;
  logic        slot_release;

  dbf_staging_buffer u_staging_buffer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .feed_valid         (feed_kind != 2'd0),
    .feed_go            (feed_go),
    .word_kind          (word_kind),
    .word_data          (word_data),
    .word_re            (word_re),
    .word_layer         (word_layer),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_word          (read_word),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_symbol        (head_symbol),
    .head_number        (head_number),
    .head_section_first (head_section_first),
    .head_section_last  (head_section_last),
    .head_missing       (head_missing),
    .head_take          (head_take),
    .slot_release       (slot_release)
  );

  // IQ SEQUENCER
  logic                 enable_next;
  logic                 prb_request;
  logic [3:0]           prb_symbol;
  logic [8:0]           prb_number;
  logic                 prb_grant;
  logic [LAYERS-1:0]    prb_swap;
  logic [LAYERS-1:0]    prb_zero;
  logic [LAYERS-1:0]    swap_done;
  logic [LAYERS-1:0]    tile_dp_en;
  logic [LAYERS*32-1:0] tile_iq_data;
  logic [LAYERS-1:0]    tile_iq_valid;
  logic [LAYERS-1:0]    tile_wt_swap;
  logic                 group_valid;
  logic                 group_first;
  logic                 group_last;
  logic                 group_final;

  dbf_iq_sequencer u_iq_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .enable_next        (enable_next),
    .head_valid         (head_valid),
    .head_index         (head_index),
    .head_symbol        (head_symbol),
    .head_number        (head_number),
    .head_section_first (head_section_first),
    .head_section_last  (head_section_last),
    .head_missing       (head_missing),
    .head_take          (head_take),
    .slot_release       (slot_release),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_address       (read_address),
    .read_word          (read_word),
    .prb_request        (prb_request),
    .prb_symbol         (prb_symbol),
    .prb_number         (prb_number),
    .prb_grant          (prb_grant),
    .prb_swap           (prb_swap),
    .prb_zero           (prb_zero),
    .swap_done          (swap_done),
    .dp_en              (tile_dp_en),
    .iq_data            (tile_iq_data),
    .iq_valid           (tile_iq_valid),
    .wt_swap            (tile_wt_swap),
    .group_valid        (group_valid),
    .group_first        (group_first),
    .group_last         (group_last),
    .group_final        (group_final)
  );

  // BEAM PATH
  logic [BEAM_WORD_WIDTH-1:0] wt_data;
  logic [2:0]                 wt_beat;
  logic [LAYERS-1:0]          wt_valid;

  dbf_beam_path u_beam_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .cp_data           (cp_data),
    .cp_valid          (cp_valid),
    .cp_first          (cp_first),
    .cp_ready          (cp_ready),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_burst         (ahb_burst),
    .ahb_prot          (ahb_prot),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_rdata         (ahb_rdata),
    .prb_request       (prb_request),
    .prb_symbol        (prb_symbol),
    .prb_number        (prb_number),
    .prb_grant         (prb_grant),
    .prb_swap          (prb_swap),
    .prb_zero          (prb_zero),
    .swap_done         (swap_done),
    .wt_data           (wt_data),
    .wt_beat           (wt_beat),
    .wt_valid          (wt_valid),
    .up_frame_error    (up_frame_error),
    .up_exponent_error (up_exponent_error)
  );

  // WEIGHT BUS REPEATER
  // One register stage between the weight feeder and the tile row, so the bus can reach every
  // tile within the south input budget. A beat arrives one cycle later, which the swap
  // handshake allows.
  logic [BEAM_WORD_WIDTH-1:0] tile_wt_data;
  logic [2:0]                 tile_wt_beat;
  logic [LAYERS-1:0]          tile_wt_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wt_valid <= '0;
    end else begin
      tile_wt_valid <= wt_valid;
    end
  end

  always_ff @(posedge clk) begin
    tile_wt_data <= wt_data;
    tile_wt_beat <= wt_beat;
  end

  // TILE ROW
  logic [CASCADE_WIDTH-1:0] cascade [LAYERS+1];
  logic [7:0]               scan_chain [LAYERS+1];

  assign cascade[0] = '0;
  assign scan_chain[0] = scan_in[7:0];

  dbf_tile u_tile_0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[0]),
    .scan_out (scan_chain[1]),
    .dp_en    (tile_dp_en[0]),
    .iq_data  (tile_iq_data[31:0]),
    .iq_valid (tile_iq_valid[0]),
    .wt_swap  (tile_wt_swap[0]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[0]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[0]),
    .psum_out (cascade[1])
  );

  dbf_tile u_tile_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[1]),
    .scan_out (scan_chain[2]),
    .dp_en    (tile_dp_en[1]),
    .iq_data  (tile_iq_data[63:32]),
    .iq_valid (tile_iq_valid[1]),
    .wt_swap  (tile_wt_swap[1]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[1]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[1]),
    .psum_out (cascade[2])
  );

  dbf_tile u_tile_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[2]),
    .scan_out (scan_chain[3]),
    .dp_en    (tile_dp_en[2]),
    .iq_data  (tile_iq_data[95:64]),
    .iq_valid (tile_iq_valid[2]),
    .wt_swap  (tile_wt_swap[2]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[2]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[2]),
    .psum_out (cascade[3])
  );

  dbf_tile u_tile_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[3]),
    .scan_out (scan_chain[4]),
    .dp_en    (tile_dp_en[3]),
    .iq_data  (tile_iq_data[127:96]),
    .iq_valid (tile_iq_valid[3]),
    .wt_swap  (tile_wt_swap[3]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[3]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[3]),
    .psum_out (cascade[4])
  );

  dbf_tile u_tile_4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[4]),
    .scan_out (scan_chain[5]),
    .dp_en    (tile_dp_en[4]),
    .iq_data  (tile_iq_data[159:128]),
    .iq_valid (tile_iq_valid[4]),
    .wt_swap  (tile_wt_swap[4]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[4]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[4]),
    .psum_out (cascade[5])
  );

  dbf_tile u_tile_5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[5]),
    .scan_out (scan_chain[6]),
    .dp_en    (tile_dp_en[5]),
    .iq_data  (tile_iq_data[191:160]),
    .iq_valid (tile_iq_valid[5]),
    .wt_swap  (tile_wt_swap[5]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[5]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[5]),
    .psum_out (cascade[6])
  );

  dbf_tile u_tile_6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[6]),
    .scan_out (scan_chain[7]),
    .dp_en    (tile_dp_en[6]),
    .iq_data  (tile_iq_data[223:192]),
    .iq_valid (tile_iq_valid[6]),
    .wt_swap  (tile_wt_swap[6]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[6]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[6]),
    .psum_out (cascade[7])
  );

  dbf_tile u_tile_7 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_chain[7]),
    .scan_out (scan_chain[8]),
    .dp_en    (tile_dp_en[7]),
    .iq_data  (tile_iq_data[255:224]),
    .iq_valid (tile_iq_valid[7]),
    .wt_swap  (tile_wt_swap[7]),
    .wt_data  (tile_wt_data),
    .wt_valid (tile_wt_valid[7]),
    .wt_beat  (tile_wt_beat),
    .psum_in  (cascade[7]),
    .psum_out (cascade[8])
  );

  // The top's own chains are stitched on bits 10:8 by scan insertion.
  assign scan_out[7:0] = scan_chain[LAYERS];
  assign scan_out[10:8] = '0;

  // OUTPUT STAGE
  dbf_output_stage u_output_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .psum        (cascade[LAYERS]),
    .group_valid (group_valid),
    .group_first (group_first),
    .group_last  (group_last),
    .group_final (group_final),
    .enable_next (enable_next),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_ready   (out_ready)
  );

endmodule
