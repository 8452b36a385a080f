// Beam path of the top: C-plane unit, section table, beam cache, weight feeder and AHB registers.
module dbf_beam_path
  import dbf_pkg::*;
  import dbf_beam_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,

  // C-plane
  input  logic [63:0]  cp_data,
  input  logic         cp_valid,
  input  logic         cp_first,
  output logic         cp_ready,

  // AHB-Lite, hclk
  input  logic         ahb_sel,
  input  logic [11:0]  ahb_addr,
  input  logic [1:0]   ahb_trans,
  input  logic         ahb_write,
  input  logic [2:0]   ahb_size,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   ahb_burst,      // ignored
  input  logic [3:0]   ahb_prot,       // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  ahb_wdata,
  input  logic         ahb_ready,
  output logic         ahb_readyout,
  output logic         ahb_resp,
  output logic [31:0]  ahb_rdata,

  // PRB handshake with the data path
  input  logic         prb_request,
  input  logic [3:0]   prb_symbol,
  input  logic [8:0]   prb_number,
  output logic         prb_grant,
  output logic [7:0]   prb_swap,
  output logic [7:0]   prb_zero,
  input  logic [7:0]   swap_done,

  // shared weight bus
  output logic [127:0] wt_data,
  output logic [2:0]   wt_beat,
  output logic [7:0]   wt_valid,

  // U-plane error events
  input  logic         up_frame_error,
  input  logic         up_exponent_error
);

  // C-PLANE TO CACHE AND TABLE
  logic                     cache_request;
  logic                     cache_write;
  logic [7:0]               cache_slot;
  logic [6:0]               cache_tag;
  logic [BEAM_WIDTH-1:0]    cache_beam;
  logic                     cache_done;
  logic                     entry_request;
  logic [2:0]               entry_layer;
  logic [SECTION_WIDTH-1:0] entry_section;
  logic                     entry_accept;
  logic [7:0]               queue_full;
  logic [7:0]               queue_nonempty;
  logic                     horizon_valid;
  logic [3:0]               horizon_symbol;
  logic [8:0]               horizon_prb;
  logic                     cp_error;

  // FEEDER
  logic [7:0]               fetch_request;
  logic [7:0]               fetch_accept;
  logic                     fetch_valid;
  logic [2:0]               fetch_layer;
  logic [SECTION_WIDTH-1:0] fetch_section;
  logic                     load_request;
  logic [2:0]               load_layer;
  logic [7:0]               load_slot;
  logic [6:0]               load_tag;
  logic                     load_accept;
  logic                     load_done;
  logic [2:0]               load_done_layer;
  logic                     load_miss;
  logic                     release_request;
  logic [7:0]               release_slot;
  logic                     release_accept;
  logic                     beam_miss;
  logic                     discard;

  // REGISTERS AND CROSSING
  logic                     commit_pending;
  logic [7:0]               commit_slot;
  logic [6:0]               commit_tag;
  logic [BEAM_WIDTH-1:0]    commit_beam;
  logic                     commit_done;
  logic                     request;
  logic [4:0]               held_index;
  logic                     held_write;
  logic [31:0]              held_wdata;
  logic                     acknowledge;
  logic [31:0]              response_rdata;
  logic                     response_error;
  logic                     core_in_reset;
  logic                     access_valid;
  logic [4:0]               access_index;
  logic                     access_write;
  logic [31:0]              access_wdata;
  logic                     access_done;
  logic [31:0]              access_rdata;
  logic                     access_error;

  dbf_cplane_parser u_cplane (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cp_data        (cp_data),
    .cp_valid       (cp_valid),
    .cp_first       (cp_first),
    .cp_ready       (cp_ready),
    .queue_full     (queue_full),
    .commit_pending (commit_pending),
    .commit_slot    (commit_slot),
    .cache_request  (cache_request),
    .cache_write    (cache_write),
    .cache_slot     (cache_slot),
    .cache_tag      (cache_tag),
    .cache_beam     (cache_beam),
    .cache_done     (cache_done),
    .entry_request  (entry_request),
    .entry_layer    (entry_layer),
    .entry_section  (entry_section),
    .entry_accept   (entry_accept),
    .horizon_valid  (horizon_valid),
    .horizon_symbol (horizon_symbol),
    .horizon_prb    (horizon_prb),
    .error_event    (cp_error)
  );

  dbf_section_table u_section_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .entry_request  (entry_request),
    .entry_layer    (entry_layer),
    .entry_section  (entry_section),
    .entry_accept   (entry_accept),
    .fetch_request  (fetch_request),
    .fetch_accept   (fetch_accept),
    .fetch_valid    (fetch_valid),
    .fetch_layer    (fetch_layer),
    .fetch_section  (fetch_section),
    .queue_full     (queue_full),
    .queue_nonempty (queue_nonempty)
  );

  dbf_beam_cache u_beam_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cplane_request  (cache_request),
    .cplane_write    (cache_write),
    .cplane_slot     (cache_slot),
    .cplane_tag      (cache_tag),
    .cplane_beam     (cache_beam),
    .cplane_done     (cache_done),
    .commit_request  (commit_pending),
    .commit_slot     (commit_slot),
    .commit_tag      (commit_tag),
    .commit_beam     (commit_beam),
    .commit_done     (commit_done),
    .load_request    (load_request),
    .load_layer      (load_layer),
    .load_slot       (load_slot),
    .load_tag        (load_tag),
    .load_accept     (load_accept),
    .load_done       (load_done),
    .load_done_layer (load_done_layer),
    .load_miss       (load_miss),
    .release_request (release_request),
    .release_slot    (release_slot),
    .release_accept  (release_accept),
    .wt_data         (wt_data),
    .wt_beat         (wt_beat),
    .wt_valid        (wt_valid),
    .miss_event      (beam_miss)
  );

  dbf_weight_feeder u_feeder (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .prb_request     (prb_request),
    .prb_symbol      (prb_symbol),
    .prb_number      (prb_number),
    .prb_grant       (prb_grant),
    .prb_swap        (prb_swap),
    .prb_zero        (prb_zero),
    .swap_done       (swap_done),
    .horizon_valid   (horizon_valid),
    .horizon_symbol  (horizon_symbol),
    .horizon_prb     (horizon_prb),
    .queue_nonempty  (queue_nonempty),
    .fetch_request   (fetch_request),
    .fetch_accept    (fetch_accept),
    .fetch_valid     (fetch_valid),
    .fetch_layer     (fetch_layer),
    .fetch_section   (fetch_section),
    .load_request    (load_request),
    .load_layer      (load_layer),
    .load_slot       (load_slot),
    .load_tag        (load_tag),
    .load_accept     (load_accept),
    .load_done       (load_done),
    .load_done_layer (load_done_layer),
    .load_miss       (load_miss),
    .release_request (release_request),
    .release_slot    (release_slot),
    .release_accept  (release_accept),
    .discard_event   (discard)
  );

  dbf_ahb_slave u_ahb_slave (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_ready),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .request        (request),
    .held_index     (held_index),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_in_reset  (core_in_reset)
  );

  dbf_ahb_crossing u_ahb_crossing (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .request        (request),
    .held_index     (held_index),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_in_reset  (core_in_reset),
    .access_valid   (access_valid),
    .access_index   (access_index),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  dbf_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_index      (access_index),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .access_error      (access_error),
    .up_frame_error    (up_frame_error),
    .up_exponent_error (up_exponent_error),
    .cp_error          (cp_error),
    .beam_miss         (beam_miss),
    .discard           (discard),
    .commit_pending    (commit_pending),
    .commit_slot       (commit_slot),
    .commit_tag        (commit_tag),
    .commit_beam       (commit_beam),
    .commit_done       (commit_done)
  );

endmodule
