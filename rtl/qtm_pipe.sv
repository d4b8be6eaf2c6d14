// Egress-pipe partition: live records, snapshot export and burst events of one pipe
module qtm_pipe #(
  parameter int QUEUES = 512
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  // Chains are stitched at scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out,

  input  logic        evt_valid,
  input  logic [8:0]  evt_queue,
  input  logic [6:0]  evt_delta,

  input  logic        ep_flip,
  input  logic [1:0]  ep_tag,

  output logic        exp_valid,
  input  logic        exp_ready,
  output logic [8:0]  exp_queue,
  output logic [17:0] exp_depth,
  output logic [17:0] exp_peak,
  output logic [17:0] exp_watermark,
  output logic [4:0]  exp_bursts,
  output logic        exp_error,
  output logic        exp_last,

  output logic        bst_valid,
  output logic [8:0]  bst_queue,
  output logic [17:0] bst_depth,
  output logic [1:0]  bst_tag,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [4:0]  cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_done,
  output logic [31:0] cfg_rdata
);

  logic test_enable;

  assign test_enable = scan_en || test_mode;
  assign scan_out = 9'd0;

  logic             ready;
  logic             flip;
  logic [1:0]       epoch_tag;
  logic [1:0]       previous_tag;

  logic [3:0]       u_read_enable;
  logic [6:0]       u_read_address;
  logic [3:0][63:0] u_read_data;

  logic             s1_valid;
  logic [8:0]       s1_queue;
  logic             first_touch;
  logic [17:0]      rise;
  logic [17:0]      fall;
  logic             s2_first_touch;
  logic [8:0]       s2_queue;

  logic             write_valid;
  logic [8:0]       write_queue;
  logic [63:0]      write_record;
  logic             shadow_write;
  logic [63:0]      shadow_record;

  logic [3:0][6:0]  export_word;
  logic [3:0]       export_advance;
  logic             export_restart;
  logic [3:0]       export_use_shadow;
  logic [3:0]       export_touched_last;
  logic [3:0]       x_read_busy;
  logic [3:0]       x_read_enable;
  logic [3:0]       s_read_enable;
  logic [3:0][63:0] x_read_data;
  logic [3:0][63:0] s_read_data;
  logic [3:0]       s_write_enable;
  logic [3:0][6:0]  s_write_address;
  logic             sweep_busy;

  logic             drop_event;
  logic             saturate_event;
  logic             parity_event;
  logic             parity_inject;
  logic             inject_taken;

  logic             debug_request;
  logic [8:0]       debug_queue;
  logic             debug_capture;
  logic [63:0]      debug_record;

  logic             profile_write;
  logic [3:0]       profile_index;
  logic [17:0]      profile_data;
  logic [17:0]      profile_read_data;

  qtm_pipe_update #(
    .QUEUES(QUEUES)
  ) u_update (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .ready         (ready),
    .evt_valid     (evt_valid),
    .evt_queue     (evt_queue),
    .evt_delta     (evt_delta),
    .ep_flip       (ep_flip),
    .ep_tag        (ep_tag),
    .flip          (flip),
    .epoch_tag     (epoch_tag),
    .previous_tag  (previous_tag),
    .u_read_enable (u_read_enable),
    .u_read_address(u_read_address),
    .u_read_data   (u_read_data),
    .s1_valid      (s1_valid),
    .s1_queue      (s1_queue),
    .first_touch   (first_touch),
    .rise          (rise),
    .fall          (fall),
    .parity_inject (parity_inject),
    .s2_first_touch(s2_first_touch),
    .s2_queue      (s2_queue),
    .write_valid   (write_valid),
    .write_queue   (write_queue),
    .write_record  (write_record),
    .shadow_write  (shadow_write),
    .shadow_record (shadow_record),
    .drop_event    (drop_event),
    .saturate_event(saturate_event),
    .parity_event  (parity_event),
    .inject_taken  (inject_taken),
    .bst_valid     (bst_valid),
    .bst_queue     (bst_queue),
    .bst_depth     (bst_depth),
    .bst_tag       (bst_tag)
  );

  qtm_pipe_touched #(
    .QUEUES(QUEUES)
  ) u_touched (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .flip               (flip),
    .s1_valid           (s1_valid),
    .s1_queue           (s1_queue),
    .first_touch        (first_touch),
    .s2_first_touch     (s2_first_touch),
    .s2_queue           (s2_queue),
    .export_word        (export_word),
    .export_advance     (export_advance),
    .export_restart     (export_restart),
    .export_use_shadow  (export_use_shadow),
    .export_touched_last(export_touched_last)
  );

  qtm_pipe_profiles u_profiles (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .write_enable  (profile_write),
    .write_index   (profile_index),
    .write_data    (profile_data),
    .lookup_profile(s1_queue[8:6]),
    .rise          (rise),
    .fall          (fall),
    .read_index    (profile_index),
    .read_data     (profile_read_data)
  );

  qtm_pipe_store u_store (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_enable    (test_enable),
    .ready          (ready),
    .u_read_enable  (u_read_enable),
    .u_read_address (u_read_address),
    .u_read_data    (u_read_data),
    .write_valid    (write_valid),
    .write_queue    (write_queue),
    .write_record   (write_record),
    .shadow_write   (shadow_write),
    .shadow_record  (shadow_record),
    .export_word    (export_word),
    .x_read_enable  (x_read_enable),
    .s_read_enable  (s_read_enable),
    .x_read_busy    (x_read_busy),
    .x_read_data    (x_read_data),
    .s_read_data    (s_read_data),
    .s_write_enable (s_write_enable),
    .s_write_address(s_write_address),
    .debug_request  (debug_request),
    .debug_queue    (debug_queue),
    .debug_capture  (debug_capture),
    .debug_record   (debug_record)
  );

  qtm_pipe_exporter #(
    .QUEUES(QUEUES)
  ) u_exporter (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_enable        (test_enable),
    .ready              (ready),
    .flip               (flip),
    .previous_tag       (previous_tag),
    .export_word        (export_word),
    .export_advance     (export_advance),
    .export_restart     (export_restart),
    .export_use_shadow  (export_use_shadow),
    .export_touched_last(export_touched_last),
    .x_read_busy        (x_read_busy),
    .s_write_enable     (s_write_enable),
    .s_write_address    (s_write_address),
    .x_read_enable      (x_read_enable),
    .s_read_enable      (s_read_enable),
    .x_read_data        (x_read_data),
    .s_read_data        (s_read_data),
    .sweep_busy         (sweep_busy),
    .exp_valid          (exp_valid),
    .exp_ready          (exp_ready),
    .exp_queue          (exp_queue),
    .exp_depth          (exp_depth),
    .exp_peak           (exp_peak),
    .exp_watermark      (exp_watermark),
    .exp_bursts         (exp_bursts),
    .exp_error          (exp_error),
    .exp_last           (exp_last)
  );

  qtm_pipe_control u_control (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .test_enable      (test_enable),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_index        (cfg_index),
    .cfg_wdata        (cfg_wdata),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .ready            (ready),
    .epoch_tag        (epoch_tag),
    .sweep_busy       (sweep_busy),
    .flip             (flip),
    .drop_event       (drop_event),
    .saturate_event   (saturate_event),
    .parity_event     (parity_event),
    .parity_inject    (parity_inject),
    .inject_taken     (inject_taken),
    .debug_request    (debug_request),
    .debug_queue      (debug_queue),
    .debug_capture    (debug_capture),
    .debug_record     (debug_record),
    .profile_write    (profile_write),
    .profile_index    (profile_index),
    .profile_data     (profile_data),
    .profile_read_data(profile_read_data)
  );

endmodule
