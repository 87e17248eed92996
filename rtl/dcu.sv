// Dynamic-capacity release and access-check unit.
module dcu #(
  parameter int INGRESS_DEPTH = 4
) (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // HEAD 0
  input  logic        head0_req_valid,
  output logic        head0_req_ready,
  input  logic [2:0]  head0_req_op,
  input  logic [31:0] head0_req_addr,
  input  logic [11:0] head0_req_tag,
  output logic        head0_deny_valid,
  output logic [13:0] head0_deny_info,

  // HEAD 1
  input  logic        head1_req_valid,
  output logic        head1_req_ready,
  input  logic [2:0]  head1_req_op,
  input  logic [31:0] head1_req_addr,
  input  logic [11:0] head1_req_tag,
  output logic        head1_deny_valid,
  output logic [13:0] head1_deny_info,

  // HEAD 2
  input  logic        head2_req_valid,
  output logic        head2_req_ready,
  input  logic [2:0]  head2_req_op,
  input  logic [31:0] head2_req_addr,
  input  logic [11:0] head2_req_tag,
  output logic        head2_deny_valid,
  output logic [13:0] head2_deny_info,

  // HEAD 3
  input  logic        head3_req_valid,
  output logic        head3_req_ready,
  input  logic [2:0]  head3_req_op,
  input  logic [31:0] head3_req_addr,
  input  logic [11:0] head3_req_tag,
  output logic        head3_deny_valid,
  output logic [13:0] head3_deny_info,

  // MEDIA 0
  output logic        media0_req_valid,
  input  logic        media0_req_ready,
  output logic [2:0]  media0_req_op,
  output logic [31:0] media0_req_addr,
  output logic [11:0] media0_req_tag,
  output logic        media0_req_hit,
  output logic [1:0]  media0_req_way,
  output logic        media0_req_dirty,
  output logic        media0_req_epoch,
  input  logic        media0_cpl_valid,
  input  logic        media0_cpl_epoch,

  // MEDIA 1
  output logic        media1_req_valid,
  input  logic        media1_req_ready,
  output logic [2:0]  media1_req_op,
  output logic [31:0] media1_req_addr,
  output logic [11:0] media1_req_tag,
  output logic        media1_req_hit,
  output logic [1:0]  media1_req_way,
  output logic        media1_req_dirty,
  output logic        media1_req_epoch,
  input  logic        media1_cpl_valid,
  input  logic        media1_cpl_epoch,

  // MEDIA 2
  output logic        media2_req_valid,
  input  logic        media2_req_ready,
  output logic [2:0]  media2_req_op,
  output logic [31:0] media2_req_addr,
  output logic [11:0] media2_req_tag,
  output logic        media2_req_hit,
  output logic [1:0]  media2_req_way,
  output logic        media2_req_dirty,
  output logic        media2_req_epoch,
  input  logic        media2_cpl_valid,
  input  logic        media2_cpl_epoch,

  // MEDIA 3
  output logic        media3_req_valid,
  input  logic        media3_req_ready,
  output logic [2:0]  media3_req_op,
  output logic [31:0] media3_req_addr,
  output logic [11:0] media3_req_tag,
  output logic        media3_req_hit,
  output logic [1:0]  media3_req_way,
  output logic        media3_req_dirty,
  output logic        media3_req_epoch,
  input  logic        media3_cpl_valid,
  input  logic        media3_cpl_epoch,

  // ZERO-FILL CHANNEL
  output logic        zero_req_valid,
  input  logic        zero_req_ready,
  output logic [25:0] zero_req_addr,
  input  logic        zero_cpl_valid,

  // APB
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  // Scan inputs are used once the chains are stitched.
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int CREDITS   = 8;
  localparam int SLOT_BITS = $clog2(CREDITS);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic core_alive_apb;

  // HEAD PORTS
  logic [3:0]      req_valid;
  logic [3:0]      req_ready;
  logic [4*3-1:0]  req_op;
  logic [4*32-1:0] req_addr;
  logic [4*12-1:0] req_tag;
  logic [3:0]      head_deny_valid;
  logic [4*14-1:0] head_deny_info;

  // MEDIA PORTS
  logic [3:0]      media_req_valid;
  logic [3:0]      media_req_ready;
  logic [4*3-1:0]  media_req_op;
  logic [4*32-1:0] media_req_addr;
  logic [4*12-1:0] media_req_tag;
  logic [3:0]      media_req_hit;
  logic [4*2-1:0]  media_req_way;
  logic [3:0]      media_req_dirty;
  logic [3:0]      media_req_epoch;
  logic [3:0]      media_cpl_valid;
  logic [3:0]      media_cpl_epoch;

  // QUEUE HEADS
  logic [3:0]      head_valid;
  logic [4*3-1:0]  head_op;
  logic [4*32-1:0] head_addr;
  logic [4*12-1:0] head_tag;
  logic [4*8-1:0]  head_map_bank;
  logic [4*8-1:0]  head_tag_bank;
  logic [3:0]      head_pop;

  // ISSUE REGISTER
  logic [3:0]             issue_valid;
  logic [4*3-1:0]         issue_op;
  logic [4*32-1:0]        issue_addr;
  logic [4*12-1:0]        issue_tag;
  logic [4*SLOT_BITS-1:0] issue_slot;
  logic [4*CREDITS-1:0]   credit_return;

  // MAP BANKS
  logic [7:0]     map_lookup_valid;
  logic [8*2-1:0] map_lookup_head;
  logic [8*8-1:0] map_lookup_row;
  logic [8*3-1:0] map_lookup_page;
  logic [7:0]     map_lookup_bad_op;
  logic [7:0]     map_deny;
  logic [8*2-1:0] map_reason;
  logic [7:0]     map_hold;

  // TAG BANKS
  logic [7:0]      tag_lookup_valid;
  logic [8*2-1:0]  tag_lookup_head;
  logic [8*3-1:0]  tag_lookup_map_bank;
  logic [8*3-1:0]  tag_lookup_op;
  logic [8*8-1:0]  tag_lookup_set;
  logic [8*21-1:0] tag_lookup_tag;
  logic [7:0]      tag_hold;
  logic [7:0]      result_valid;
  logic [8*2-1:0]  result_head;
  logic [7:0]      result_deny;
  logic [8*2-1:0]  result_reason;
  logic [7:0]      result_hit;
  logic [8*2-1:0]  result_way;
  logic [7:0]      result_dirty;
  logic [8*21-1:0] result_victim_tag;

  // SEQUENCER
  logic [3:0]  epoch;
  logic [3:0]  deny_valid;
  logic [3:0]  deny_epoch;
  logic        release_active;
  logic [1:0]  release_head;
  logic        init_done;
  logic [7:0]  map_cmd_valid;
  logic [2:0]  map_cmd_op;
  logic [7:0]  map_cmd_row;
  logic [7:0]  map_cmd_mask;
  logic [1:0]  map_cmd_head;
  logic        map_cmd_clean;
  logic [7:0]  map_cmd_ready;
  logic [7:0]  map_rsp_valid;
  logic [63:0] map_rsp_mask;
  logic        tag_job_start;
  logic        tag_job_op;
  logic [1:0]  tag_job_head;
  logic [13:0] tag_job_first;
  logic [14:0] tag_job_count;
  logic [7:0]  tag_job_done;

  // ZERO ENGINE
  logic       zero_scan;
  logic       zero_busy;
  logic       zero_valid;
  logic       zmap_valid;
  logic [2:0] zmap_op;
  logic [2:0] zmap_bank;
  logic [7:0] zmap_row;
  logic [7:0] zmap_mask;
  logic       zmap_ready;
  logic       zmap_rsp_valid;
  logic [7:0] zmap_rsp_mask;

  // APB CROSSING
  logic        cmd_valid;
  logic        cmd_op;
  logic [1:0]  cmd_head;
  logic [13:0] cmd_page;
  logic [14:0] cmd_count;
  logic        media_clean;
  logic        cmd_busy;
  logic [14:0] result_pages;
  logic        result_error;
  logic        count_error;

  // PORT GROUPS
  assign req_valid = {head3_req_valid, head2_req_valid, head1_req_valid, head0_req_valid};
  assign req_op = {head3_req_op, head2_req_op, head1_req_op, head0_req_op};
  assign req_addr = {head3_req_addr, head2_req_addr, head1_req_addr, head0_req_addr};
  assign req_tag = {head3_req_tag, head2_req_tag, head1_req_tag, head0_req_tag};
  assign {head3_req_ready, head2_req_ready, head1_req_ready, head0_req_ready} = req_ready;
  assign {head3_deny_valid, head2_deny_valid, head1_deny_valid, head0_deny_valid} = head_deny_valid;
  assign {head3_deny_info, head2_deny_info, head1_deny_info, head0_deny_info} = head_deny_info;

  assign media_req_ready = {media3_req_ready, media2_req_ready, media1_req_ready, media0_req_ready};
  assign media_cpl_valid = {media3_cpl_valid, media2_cpl_valid, media1_cpl_valid, media0_cpl_valid};
  assign media_cpl_epoch = {media3_cpl_epoch, media2_cpl_epoch, media1_cpl_epoch, media0_cpl_epoch};
  assign {media3_req_valid, media2_req_valid, media1_req_valid, media0_req_valid} = media_req_valid;
  assign {media3_req_op, media2_req_op, media1_req_op, media0_req_op} = media_req_op;
  assign {media3_req_addr, media2_req_addr, media1_req_addr, media0_req_addr} = media_req_addr;
  assign {media3_req_tag, media2_req_tag, media1_req_tag, media0_req_tag} = media_req_tag;
  assign {media3_req_hit, media2_req_hit, media1_req_hit, media0_req_hit} = media_req_hit;
  assign {media3_req_way, media2_req_way, media1_req_way, media0_req_way} = media_req_way;
  assign {media3_req_dirty, media2_req_dirty, media1_req_dirty, media0_req_dirty} = media_req_dirty;
  assign {media3_req_epoch, media2_req_epoch, media1_req_epoch, media0_req_epoch} = media_req_epoch;

  // The zero engine's valid register falls at once with the core reset.
  assign zero_req_valid = zero_valid & core_rst_n;

  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  dcu_reset_sync core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dcu_reset_sync apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // The APB side must refuse core registers from the moment rst_n falls, not two pclk edges later.
  dcu_reset_sync core_reset_apb (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_alive_apb)
  );

  // INGRESS QUEUES
  for (genvar h = 0; h < 4; h++) begin : g_ingress
    dcu_ingress #(
      .DEPTH (INGRESS_DEPTH)
    ) ingress (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .enable        (init_done),
      .req_valid     (req_valid[h]),
      .req_ready     (req_ready[h]),
      .req_op        (req_op[3*h +: 3]),
      .req_addr      (req_addr[32*h +: 32]),
      .req_tag       (req_tag[12*h +: 12]),
      .head_valid    (head_valid[h]),
      .head_op       (head_op[3*h +: 3]),
      .head_addr     (head_addr[32*h +: 32]),
      .head_tag      (head_tag[12*h +: 12]),
      .head_map_bank (head_map_bank[8*h +: 8]),
      .head_tag_bank (head_tag_bank[8*h +: 8]),
      .head_pop      (head_pop[h])
    );
  end

  // REQUEST CROSSBAR
  dcu_req_xbar #(
    .CREDITS (CREDITS)
  ) req_xbar (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .head_valid          (head_valid),
    .head_op             (head_op),
    .head_addr           (head_addr),
    .head_tag            (head_tag),
    .head_map_bank       (head_map_bank),
    .head_tag_bank       (head_tag_bank),
    .head_pop            (head_pop),
    .map_hold            (map_hold),
    .tag_hold            (tag_hold),
    .credit_return       (credit_return),
    .issue_valid         (issue_valid),
    .issue_op            (issue_op),
    .issue_addr          (issue_addr),
    .issue_tag           (issue_tag),
    .issue_slot          (issue_slot),
    .map_lookup_valid    (map_lookup_valid),
    .map_lookup_head     (map_lookup_head),
    .map_lookup_row      (map_lookup_row),
    .map_lookup_page     (map_lookup_page),
    .map_lookup_bad_op   (map_lookup_bad_op),
    .tag_lookup_valid    (tag_lookup_valid),
    .tag_lookup_head     (tag_lookup_head),
    .tag_lookup_map_bank (tag_lookup_map_bank),
    .tag_lookup_op       (tag_lookup_op),
    .tag_lookup_set      (tag_lookup_set),
    .tag_lookup_tag      (tag_lookup_tag)
  );

  // MAP BANKS
  for (genvar b = 0; b < 8; b++) begin : g_map
    dcu_map_bank map_bank (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .lookup_valid   (map_lookup_valid[b]),
      .lookup_head    (map_lookup_head[2*b +: 2]),
      .lookup_row     (map_lookup_row[8*b +: 8]),
      .lookup_page    (map_lookup_page[3*b +: 3]),
      .lookup_bad_op  (map_lookup_bad_op[b]),
      .release_active (release_active),
      .release_head   (release_head),
      .verdict_deny   (map_deny[b]),
      .verdict_reason (map_reason[2*b +: 2]),
      .hold           (map_hold[b]),
      .cmd_valid      (map_cmd_valid[b]),
      .cmd_ready      (map_cmd_ready[b]),
      .cmd_op         (map_cmd_op),
      .cmd_row        (map_cmd_row),
      .cmd_mask       (map_cmd_mask),
      .cmd_head       (map_cmd_head),
      .cmd_clean      (map_cmd_clean),
      .rsp_valid      (map_rsp_valid[b]),
      .rsp_mask       (map_rsp_mask[8*b +: 8])
    );
  end

  // TAG BANKS
  for (genvar b = 0; b < 8; b++) begin : g_tag
    dcu_tag_bank tag_bank (
      .clk               (clk),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .lookup_valid      (tag_lookup_valid[b]),
      .lookup_head       (tag_lookup_head[2*b +: 2]),
      .lookup_map_bank   (tag_lookup_map_bank[3*b +: 3]),
      .lookup_op         (tag_lookup_op[3*b +: 3]),
      .lookup_set        (tag_lookup_set[8*b +: 8]),
      .lookup_tag        (tag_lookup_tag[21*b +: 21]),
      .map_deny          (map_deny),
      .map_reason        (map_reason),
      .hold              (tag_hold[b]),
      .result_valid      (result_valid[b]),
      .result_head       (result_head[2*b +: 2]),
      .result_deny       (result_deny[b]),
      .result_reason     (result_reason[2*b +: 2]),
      .result_hit        (result_hit[b]),
      .result_way        (result_way[2*b +: 2]),
      .result_dirty      (result_dirty[b]),
      .result_victim_tag (result_victim_tag[21*b +: 21]),
      .job_start         (tag_job_start),
      .job_op            (tag_job_op),
      .job_head          (tag_job_head),
      .job_first         (tag_job_first),
      .job_count         (tag_job_count),
      .job_done          (tag_job_done[b])
    );
  end

  // RESPONSE CROSSBAR
  dcu_rsp_xbar #(
    .CREDITS (CREDITS)
  ) rsp_xbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .issue_valid       (issue_valid),
    .issue_op          (issue_op),
    .issue_addr        (issue_addr),
    .issue_tag         (issue_tag),
    .issue_slot        (issue_slot),
    .epoch             (epoch),
    .result_valid      (result_valid),
    .result_head       (result_head),
    .result_deny       (result_deny),
    .result_reason     (result_reason),
    .result_hit        (result_hit),
    .result_way        (result_way),
    .result_dirty      (result_dirty),
    .result_victim_tag (result_victim_tag),
    .head_deny_valid   (head_deny_valid),
    .head_deny_info    (head_deny_info),
    .deny_valid        (deny_valid),
    .deny_epoch        (deny_epoch),
    .media_req_valid   (media_req_valid),
    .media_req_ready   (media_req_ready),
    .media_req_op      (media_req_op),
    .media_req_addr    (media_req_addr),
    .media_req_tag     (media_req_tag),
    .media_req_hit     (media_req_hit),
    .media_req_way     (media_req_way),
    .media_req_dirty   (media_req_dirty),
    .media_req_epoch   (media_req_epoch),
    .credit_return     (credit_return)
  );

  // RELEASE SEQUENCER
  dcu_release_seq release_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_head        (cmd_head),
    .cmd_page        (cmd_page),
    .cmd_count       (cmd_count),
    .media_clean     (media_clean),
    .cmd_busy        (cmd_busy),
    .result_pages    (result_pages),
    .result_error    (result_error),
    .init_done       (init_done),
    .count_error     (count_error),
    .epoch           (epoch),
    .issue_valid     (issue_valid),
    .deny_valid      (deny_valid),
    .deny_epoch      (deny_epoch),
    .media_cpl_valid (media_cpl_valid),
    .media_cpl_epoch (media_cpl_epoch),
    .release_active  (release_active),
    .release_head    (release_head),
    .map_cmd_valid   (map_cmd_valid),
    .map_cmd_op      (map_cmd_op),
    .map_cmd_row     (map_cmd_row),
    .map_cmd_mask    (map_cmd_mask),
    .map_cmd_head    (map_cmd_head),
    .map_cmd_clean   (map_cmd_clean),
    .map_cmd_ready   (map_cmd_ready),
    .map_rsp_valid   (map_rsp_valid),
    .map_rsp_mask    (map_rsp_mask),
    .zmap_valid      (zmap_valid),
    .zmap_op         (zmap_op),
    .zmap_bank       (zmap_bank),
    .zmap_row        (zmap_row),
    .zmap_mask       (zmap_mask),
    .zmap_ready      (zmap_ready),
    .zmap_rsp_valid  (zmap_rsp_valid),
    .zmap_rsp_mask   (zmap_rsp_mask),
    .zero_scan       (zero_scan),
    .tag_job_start   (tag_job_start),
    .tag_job_op      (tag_job_op),
    .tag_job_head    (tag_job_head),
    .tag_job_first   (tag_job_first),
    .tag_job_count   (tag_job_count),
    .tag_job_done    (tag_job_done)
  );

  // ZERO ENGINE
  dcu_zero_engine zero_engine (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .zero_scan      (zero_scan),
    .zero_busy      (zero_busy),
    .zmap_valid     (zmap_valid),
    .zmap_op        (zmap_op),
    .zmap_bank      (zmap_bank),
    .zmap_row       (zmap_row),
    .zmap_mask      (zmap_mask),
    .zmap_ready     (zmap_ready),
    .zmap_rsp_valid (zmap_rsp_valid),
    .zmap_rsp_mask  (zmap_rsp_mask),
    .zero_req_valid (zero_valid),
    .zero_req_addr  (zero_req_addr),
    .zero_req_ready (zero_req_ready),
    .zero_cpl_valid (zero_cpl_valid)
  );

  // APB REGISTERS
  dcu_apb_regs apb_regs (
    .pclk         (pclk),
    .presetn      (apb_rst_n),
    .core_alive   (core_alive_apb),
    .apb_sel      (apb_sel),
    .apb_enable   (apb_enable),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_rdata    (apb_rdata),
    .apb_ready    (apb_ready),
    .apb_slverr   (apb_slverr),
    .apb_irq      (apb_irq),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_op       (cmd_op),
    .cmd_head     (cmd_head),
    .cmd_page     (cmd_page),
    .cmd_count    (cmd_count),
    .media_clean  (media_clean),
    .init_done    (init_done),
    .cmd_busy     (cmd_busy),
    .result_pages (result_pages),
    .result_error (result_error),
    .zero_busy    (zero_busy),
    .count_error  (count_error),
    .epoch        (epoch)
  );

endmodule
