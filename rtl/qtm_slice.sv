// Karun-QTM slice: four qtm_pipe partitions and the logic that they share
module qtm_slice (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        evt0_valid,
  input  logic [8:0]  evt0_queue,
  input  logic [6:0]  evt0_delta,
  input  logic        evt1_valid,
  input  logic [8:0]  evt1_queue,
  input  logic [6:0]  evt1_delta,
  input  logic        evt2_valid,
  input  logic [8:0]  evt2_queue,
  input  logic [6:0]  evt2_delta,
  input  logic        evt3_valid,
  input  logic [8:0]  evt3_queue,
  input  logic [6:0]  evt3_delta,
  input  logic        tmr_epoch,
  input  logic [31:0] tmr_time,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Every beat is taken as a single transfer, and protection is not checked
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq_burst,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains 36 to 48 are connected at scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [48:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [48:0] scan_out
);

  logic                  core_reset_n;
  logic [3:0]            pipe_reset_n;

  logic                  flip_set;
  logic [31:0]           epoch_number;
  logic [30:0]           swept_epoch;
  logic [31:0]           epoch_time;
  logic [31:0]           early_count;
  logic [15:0]           flip_age;
  logic [31:0]           time_sample;
  logic [3:0]            pipe_flip;
  logic [3:0][1:0]       pipe_tag;

  logic                  request;
  logic [15:2]           held_address;
  logic                  held_write;
  logic [31:0]           held_write_data;
  logic                  acknowledge;
  logic [63:0]           read_data;

  logic                  timer_mode;
  logic                  irq_enable;
  logic [23:0]           epoch_length;
  logic [3:0]            hist_shift;
  logic [8:0]            log_level;
  logic [8:0]            log_head;
  logic                  irq_clear;
  logic [8:0]            log_write;
  logic [8:0]            log_unread;
  logic                  irq_pending;
  logic [3:0][31:0]      log_drop;
  logic                  log_read_request;
  logic [7:0]            log_read_index;
  logic                  log_read_done;
  logic [63:0]           log_read_data;

  logic [3:0]            hist_read_request;
  logic [6:0]            hist_read_address;
  logic [3:0]            hist_read_done;
  logic [3:0][63:0]      hist_read_data;
  logic [7:0][31:0]      hist_stamp;
  logic [7:0][31:0]      hist_checksum;
  logic [3:0][15:0]      sweep_cycles;

  logic [3:0]            exp_valid;
  logic [3:0]            exp_ready;
  logic [3:0][8:0]       exp_queue;
  logic [3:0][17:0]      exp_depth;
  logic [3:0][17:0]      exp_peak;
  logic [3:0][17:0]      exp_watermark;
  logic [3:0][4:0]       exp_bursts;
  logic [3:0]            exp_error;
  logic [3:0]            exp_last;
  logic [3:0]            bst_valid;
  logic [3:0][8:0]       bst_queue;
  logic [3:0][17:0]      bst_depth;
  logic [3:0][1:0]       bst_tag;
  logic [3:0]            cfg_valid;
  logic                  cfg_write;
  logic [4:0]            cfg_index;
  logic [31:0]           cfg_wdata;
  logic [3:0]            cfg_done;
  logic [3:0][31:0]      cfg_rdata;

  // Resets
  qtm_slice_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .test_mode   (test_mode),
    .core_reset_n(core_reset_n),
    .pipe_reset_n(pipe_reset_n)
  );

  // Epoch controller
  qtm_slice_epoch u_epoch (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .scan_en     (scan_en),
    .tmr_epoch   (tmr_epoch),
    .tmr_time    (tmr_time),
    .timer_mode  (timer_mode),
    .epoch_length(epoch_length),
    .flip_set    (flip_set),
    .epoch_number(epoch_number),
    .swept_epoch (swept_epoch),
    .epoch_time  (epoch_time),
    .early_count (early_count),
    .flip_age    (flip_age),
    .time_sample (time_sample),
    .pipe_flip   (pipe_flip),
    .pipe_tag    (pipe_tag)
  );

  // AHB front end
  qtm_slice_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (scan_en),
    .core_reset_n   (core_reset_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_write_data(held_write_data),
    .acknowledge    (acknowledge),
    .core_read_data (read_data)
  );

  // Registers and config bus
  qtm_slice_regs u_regs (
    .core_clk         (core_clk),
    .core_reset_n     (core_reset_n),
    .scan_en          (scan_en),
    .hresetn          (hresetn),
    .request          (request),
    .held_address     (held_address),
    .held_write       (held_write),
    .held_write_data  (held_write_data),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .timer_mode       (timer_mode),
    .irq_enable       (irq_enable),
    .epoch_length     (epoch_length),
    .hist_shift       (hist_shift),
    .log_level        (log_level),
    .log_head         (log_head),
    .irq_clear        (irq_clear),
    .epoch_number     (epoch_number),
    .epoch_time       (epoch_time),
    .early_count      (early_count),
    .log_write        (log_write),
    .log_unread       (log_unread),
    .irq_pending      (irq_pending),
    .log_drop         (log_drop),
    .hist_stamp       (hist_stamp),
    .hist_checksum    (hist_checksum),
    .sweep_cycles     (sweep_cycles),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .log_read_request (log_read_request),
    .log_read_index   (log_read_index),
    .log_read_done    (log_read_done),
    .log_read_data    (log_read_data),
    .hist_read_request(hist_read_request),
    .hist_read_address(hist_read_address),
    .hist_read_done   (hist_read_done),
    .hist_read_data   (hist_read_data)
  );

  // Histogram lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    qtm_slice_hist_lane u_lane (
      .core_clk     (core_clk),
      .core_reset_n (core_reset_n),
      .exp_valid    (exp_valid[lane]),
      .exp_ready    (exp_ready[lane]),
      .exp_queue    (exp_queue[lane]),
      .exp_depth    (exp_depth[lane]),
      .exp_peak     (exp_peak[lane]),
      .exp_watermark(exp_watermark[lane]),
      .exp_bursts   (exp_bursts[lane]),
      .exp_error    (exp_error[lane]),
      .exp_last     (exp_last[lane]),
      .flip_set     (flip_set),
      .clear_half   (epoch_number[0]),
      .swept_epoch  (swept_epoch),
      .flip_age     (flip_age),
      .hist_shift   (hist_shift),
      .read_request (hist_read_request[lane]),
      .read_address (hist_read_address),
      .read_done    (hist_read_done[lane]),
      .read_data    (hist_read_data[lane]),
      .stamp        (hist_stamp[2 * lane + 1:2 * lane]),
      .checksum     (hist_checksum[2 * lane + 1:2 * lane]),
      .sweep_cycles (sweep_cycles[lane])
    );
  end

  // Burst log
  qtm_slice_burst_log u_burst_log (
    .core_clk    (core_clk),
    .core_reset_n(core_reset_n),
    .scan_en     (scan_en),
    .bst_valid   (bst_valid),
    .bst_queue   (bst_queue),
    .bst_depth   (bst_depth),
    .bst_tag     (bst_tag),
    .time_sample (time_sample),
    .log_head    (log_head),
    .log_level   (log_level),
    .irq_enable  (irq_enable),
    .irq_clear   (irq_clear),
    .read_request(log_read_request),
    .read_index  (log_read_index),
    .read_done   (log_read_done),
    .read_data   (log_read_data),
    .log_write   (log_write),
    .log_unread  (log_unread),
    .irq_pending (irq_pending),
    .irq_burst   (irq_burst),
    .log_drop    (log_drop)
  );

  // Partitions

  qtm_pipe u_pipe0 (
    .core_clk     (core_clk),
    .rst_n        (pipe_reset_n[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[8:0]),
    .scan_out     (scan_out[8:0]),
    .evt_valid    (evt0_valid),
    .evt_queue    (evt0_queue),
    .evt_delta    (evt0_delta),
    .ep_flip      (pipe_flip[0]),
    .ep_tag       (pipe_tag[0]),
    .exp_valid    (exp_valid[0]),
    .exp_ready    (exp_ready[0]),
    .exp_queue    (exp_queue[0]),
    .exp_depth    (exp_depth[0]),
    .exp_peak     (exp_peak[0]),
    .exp_watermark(exp_watermark[0]),
    .exp_bursts   (exp_bursts[0]),
    .exp_error    (exp_error[0]),
    .exp_last     (exp_last[0]),
    .bst_valid    (bst_valid[0]),
    .bst_queue    (bst_queue[0]),
    .bst_depth    (bst_depth[0]),
    .bst_tag      (bst_tag[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[0]),
    .cfg_rdata    (cfg_rdata[0])
  );

  qtm_pipe u_pipe1 (
    .core_clk     (core_clk),
    .rst_n        (pipe_reset_n[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[17:9]),
    .scan_out     (scan_out[17:9]),
    .evt_valid    (evt1_valid),
    .evt_queue    (evt1_queue),
    .evt_delta    (evt1_delta),
    .ep_flip      (pipe_flip[1]),
    .ep_tag       (pipe_tag[1]),
    .exp_valid    (exp_valid[1]),
    .exp_ready    (exp_ready[1]),
    .exp_queue    (exp_queue[1]),
    .exp_depth    (exp_depth[1]),
    .exp_peak     (exp_peak[1]),
    .exp_watermark(exp_watermark[1]),
    .exp_bursts   (exp_bursts[1]),
    .exp_error    (exp_error[1]),
    .exp_last     (exp_last[1]),
    .bst_valid    (bst_valid[1]),
    .bst_queue    (bst_queue[1]),
    .bst_depth    (bst_depth[1]),
    .bst_tag      (bst_tag[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[1]),
    .cfg_rdata    (cfg_rdata[1])
  );

  qtm_pipe u_pipe2 (
    .core_clk     (core_clk),
    .rst_n        (pipe_reset_n[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[26:18]),
    .scan_out     (scan_out[26:18]),
    .evt_valid    (evt2_valid),
    .evt_queue    (evt2_queue),
    .evt_delta    (evt2_delta),
    .ep_flip      (pipe_flip[2]),
    .ep_tag       (pipe_tag[2]),
    .exp_valid    (exp_valid[2]),
    .exp_ready    (exp_ready[2]),
    .exp_queue    (exp_queue[2]),
    .exp_depth    (exp_depth[2]),
    .exp_peak     (exp_peak[2]),
    .exp_watermark(exp_watermark[2]),
    .exp_bursts   (exp_bursts[2]),
    .exp_error    (exp_error[2]),
    .exp_last     (exp_last[2]),
    .bst_valid    (bst_valid[2]),
    .bst_queue    (bst_queue[2]),
    .bst_depth    (bst_depth[2]),
    .bst_tag      (bst_tag[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[2]),
    .cfg_rdata    (cfg_rdata[2])
  );

  qtm_pipe u_pipe3 (
    .core_clk     (core_clk),
    .rst_n        (pipe_reset_n[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[35:27]),
    .scan_out     (scan_out[35:27]),
    .evt_valid    (evt3_valid),
    .evt_queue    (evt3_queue),
    .evt_delta    (evt3_delta),
    .ep_flip      (pipe_flip[3]),
    .ep_tag       (pipe_tag[3]),
    .exp_valid    (exp_valid[3]),
    .exp_ready    (exp_ready[3]),
    .exp_queue    (exp_queue[3]),
    .exp_depth    (exp_depth[3]),
    .exp_peak     (exp_peak[3]),
    .exp_watermark(exp_watermark[3]),
    .exp_bursts   (exp_bursts[3]),
    .exp_error    (exp_error[3]),
    .exp_last     (exp_last[3]),
    .bst_valid    (bst_valid[3]),
    .bst_queue    (bst_queue[3]),
    .bst_depth    (bst_depth[3]),
    .bst_tag      (bst_tag[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write),
    .cfg_index    (cfg_index),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (cfg_done[3]),
    .cfg_rdata    (cfg_rdata[3])
  );

  // Slice chains, stitched at scan insertion
  assign scan_out[48:36] = 13'd0;

endmodule
