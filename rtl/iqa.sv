// Damodar-IQA top level

module iqa #(
  parameter int NUM_CMUL   = 2,
  parameter int NUM_CHAINS = 20
) (
  input  logic                  clk_core,
  input  logic                  rst_core_n,
  input  logic                  clk_sample,
  input  logic                  rst_sample_n,
  input  logic                  clk_fabric,
  input  logic                  rst_fabric_n,

  input  logic [31:0]           s_smp_tdata,
  input  logic [1:0]            s_smp_tuser,
  input  logic                  s_smp_tvalid,
  output logic                  s_smp_tready,

  output logic [63:0]           m_rec_tdata,
  output logic                  m_rec_tlast,
  output logic                  m_rec_tvalid,
  input  logic                  m_rec_tready,

  input  logic                  ahb_hsel,
  input  logic [15:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp,
  output logic [31:0]           ahb_hrdata,
  output logic                  irq,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [NUM_CHAINS-1:0] scan_in,
  output logic [NUM_CHAINS-1:0] scan_out
);

  // Chains are stitched in the flow
  assign scan_out = '0;

  // Reset synchronizers
  logic rst_core;
  logic rst_core_next;
  logic rst_sample;
  logic rst_sample_next;
  logic rst_fabric;
  logic rst_fabric_next;

  iqa_reset_sync u_reset_core (
    .clk      (clk_core),
    .arst_n   (rst_core_n),
    .rst      (rst_core),
    .rst_next (rst_core_next)
  );

  iqa_reset_sync u_reset_sample (
    .clk      (clk_sample),
    .arst_n   (rst_sample_n),
    .rst      (rst_sample),
    .rst_next (rst_sample_next)
  );

  iqa_reset_sync u_reset_fabric (
    .clk      (clk_fabric),
    .arst_n   (rst_fabric_n),
    .rst      (rst_fabric),
    .rst_next (rst_fabric_next)
  );

  // Bring the other reset ports to the core and fabric domains
  // The record output stage and the AHB response defer their reset, so they are cleared at once only when all three resets overlap, as they must at power-up.
  logic [1:0] other_reset_n_core;
  logic [1:0] other_reset_n_fabric;
  logic       rst_core_all;
  logic       rst_fabric_all;

  iqa_sync #(
    .WIDTH (2)
  ) u_other_reset_core (
    .clk (clk_core),
    .d   ({rst_fabric_n, rst_sample_n}),
    .q   (other_reset_n_core)
  );

  iqa_sync #(
    .WIDTH (2)
  ) u_other_reset_fabric (
    .clk (clk_fabric),
    .d   ({rst_core_n, rst_sample_n}),
    .q   (other_reset_n_fabric)
  );

  assign rst_core_all   = rst_core & ~|other_reset_n_core;
  assign rst_fabric_all = rst_fabric & ~|other_reset_n_fabric;

  // Sample port and FIFOs
  logic [1:0]  fifo_wr_en;
  logic [33:0] fifo_wr_data;
  logic [1:0]  fifo_wr_full;
  logic [1:0]  fifo_wr_ready;
  logic [1:0]  ovf_toggle;

  logic [1:0]  fifo_rd_valid;
  logic [1:0]  fifo_rd_pop;
  logic [33:0] fifo_rd_data [2];
  logic [1:0]  fifo_rd_flush;

  iqa_smp_rx u_smp_rx (
    .clk           (clk_sample),
    .rst           (rst_sample),
    .rst_next      (rst_sample_next),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .fifo_wr_en    (fifo_wr_en),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_wr_full  (fifo_wr_full),
    .fifo_wr_ready (fifo_wr_ready),
    .ovf_toggle    (ovf_toggle)
  );

  iqa_async_fifo u_fifo_0 (
    .wclk     (clk_sample),
    .wrst     (rst_sample),
    .wr_en    (fifo_wr_en[0]),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full[0]),
    .wr_ready (fifo_wr_ready[0]),
    .rclk     (clk_core),
    .rrst     (rst_core),
    .rrst_all (rst_core_all),
    .rd_pop   (fifo_rd_pop[0]),
    .rd_data  (fifo_rd_data[0]),
    .rd_valid (fifo_rd_valid[0]),
    .rd_flush (fifo_rd_flush[0])
  );

  iqa_async_fifo u_fifo_1 (
    .wclk     (clk_sample),
    .wrst     (rst_sample),
    .wr_en    (fifo_wr_en[1]),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full[1]),
    .wr_ready (fifo_wr_ready[1]),
    .rclk     (clk_core),
    .rrst     (rst_core),
    .rrst_all (rst_core_all),
    .rd_pop   (fifo_rd_pop[1]),
    .rd_data  (fifo_rd_data[1]),
    .rd_valid (fifo_rd_valid[1]),
    .rd_flush (fifo_rd_flush[1])
  );

  // Core copy of the configuration
  logic [8:0]  cfg_window;
  logic [7:0]  cfg_thr;
  logic [16:0] cfg_power_min;
  logic [7:0]  cfg_long_min;
  logic [15:0] cfg_lock;
  logic [31:0] cfg_occ_thr;
  logic        cfg_acc_en;
  logic [6:0]  cfg_inj_mask;
  logic        cfg_inj_stream;
  logic [31:0] cfg_inj_index;
  logic        cfg_apply;

  // Delay lines
  logic [1:0]             smp_valid;
  logic [31:0]            smp_index     [2];
  logic [31:0]            smp_r         [2];
  logic [31:0]            smp_r_n       [2];
  logic [31:0]            smp_r_l       [2];
  logic [31:0]            smp_r_ln      [2];
  logic [2:0]             smp_sgl_err   [2];
  logic [2:0]             smp_dbl_err   [2];
  logic [1:0]             load_sgl_err;
  logic [1:0]             load_dbl_err;
  logic [31:0]            samples       [2];
  logic [8:0]             window        [2];

  logic [1:0]             ld_start;
  logic [31:0]            ld_end        [2];
  logic [1:0]             ld_valid;
  logic [1:0]             ld_ready;
  logic [NUM_CMUL*32-1:0] ld_data       [2];
  logic [1:0]             ld_count      [2];

  iqa_dline #(
    .NUM_CMUL (NUM_CMUL)
  ) u_dline_0 (
    .clk          (clk_core),
    .rst          (rst_core),
    .fifo_valid   (fifo_rd_valid[0]),
    .fifo_data    (fifo_rd_data[0]),
    .fifo_pop     (fifo_rd_pop[0]),
    .fifo_flush   (fifo_rd_flush[0]),
    .window       (window[0]),
    .inj_mask     (cfg_inj_mask),
    .inj_enable   (cfg_inj_stream == 1'b0),
    .inj_index    (cfg_inj_index),
    .smp_valid    (smp_valid[0]),
    .smp_index    (smp_index[0]),
    .smp_r        (smp_r[0]),
    .smp_r_n      (smp_r_n[0]),
    .smp_r_l      (smp_r_l[0]),
    .smp_r_ln     (smp_r_ln[0]),
    .smp_sgl_err  (smp_sgl_err[0]),
    .smp_dbl_err  (smp_dbl_err[0]),
    .load_sgl_err (load_sgl_err[0]),
    .load_dbl_err (load_dbl_err[0]),
    .samples      (samples[0]),
    .ld_start     (ld_start[0]),
    .ld_end       (ld_end[0]),
    .ld_valid     (ld_valid[0]),
    .ld_ready     (ld_ready[0]),
    .ld_data      (ld_data[0]),
    .ld_count     (ld_count[0])
  );

  iqa_dline #(
    .NUM_CMUL (NUM_CMUL)
  ) u_dline_1 (
    .clk          (clk_core),
    .rst          (rst_core),
    .fifo_valid   (fifo_rd_valid[1]),
    .fifo_data    (fifo_rd_data[1]),
    .fifo_pop     (fifo_rd_pop[1]),
    .fifo_flush   (fifo_rd_flush[1]),
    .window       (window[1]),
    .inj_mask     (cfg_inj_mask),
    .inj_enable   (cfg_inj_stream == 1'b1),
    .inj_index    (cfg_inj_index),
    .smp_valid    (smp_valid[1]),
    .smp_index    (smp_index[1]),
    .smp_r        (smp_r[1]),
    .smp_r_n      (smp_r_n[1]),
    .smp_r_l      (smp_r_l[1]),
    .smp_r_ln     (smp_r_ln[1]),
    .smp_sgl_err  (smp_sgl_err[1]),
    .smp_dbl_err  (smp_dbl_err[1]),
    .load_sgl_err (load_sgl_err[1]),
    .load_dbl_err (load_dbl_err[1]),
    .samples      (samples[1]),
    .ld_start     (ld_start[1]),
    .ld_end       (ld_end[1]),
    .ld_valid     (ld_valid[1]),
    .ld_ready     (ld_ready[1]),
    .ld_data      (ld_data[1]),
    .ld_count     (ld_count[1])
  );

  // Correlators
  logic [1:0]  restart;
  logic [1:0]  sum_valid;
  logic [31:0] sum_index [2];
  logic [27:0] sum_re    [2];
  logic [27:0] sum_im    [2];
  logic [1:0]  sum_ready;
  logic [1:0]  test_valid;
  logic [31:0] test_index [2];
  logic [1:0]  test_pass;
  logic [35:0] test_mag   [2];
  logic [1:0]  used_sgl_err;
  logic [1:0]  used_dbl_err;

  assign restart[0] = fifo_rd_flush[0] | cfg_apply;
  assign restart[1] = fifo_rd_flush[1] | cfg_apply;

  iqa_corr u_corr_0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .restart       (restart[0]),
    .cfg_window    (cfg_window),
    .cfg_thr       (cfg_thr),
    .cfg_power_min (cfg_power_min),
    .window        (window[0]),
    .smp_valid     (smp_valid[0]),
    .smp_index     (smp_index[0]),
    .smp_r         (smp_r[0]),
    .smp_r_n       (smp_r_n[0]),
    .smp_r_l       (smp_r_l[0]),
    .smp_r_ln      (smp_r_ln[0]),
    .smp_sgl_err   (smp_sgl_err[0]),
    .smp_dbl_err   (smp_dbl_err[0]),
    .sum_valid     (sum_valid[0]),
    .sum_index     (sum_index[0]),
    .sum_re        (sum_re[0]),
    .sum_im        (sum_im[0]),
    .sum_ready     (sum_ready[0]),
    .test_valid    (test_valid[0]),
    .test_index    (test_index[0]),
    .test_pass     (test_pass[0]),
    .test_mag      (test_mag[0]),
    .used_sgl_err  (used_sgl_err[0]),
    .used_dbl_err  (used_dbl_err[0])
  );

  iqa_corr u_corr_1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .restart       (restart[1]),
    .cfg_window    (cfg_window),
    .cfg_thr       (cfg_thr),
    .cfg_power_min (cfg_power_min),
    .window        (window[1]),
    .smp_valid     (smp_valid[1]),
    .smp_index     (smp_index[1]),
    .smp_r         (smp_r[1]),
    .smp_r_n       (smp_r_n[1]),
    .smp_r_l       (smp_r_l[1]),
    .smp_r_ln      (smp_r_ln[1]),
    .smp_sgl_err   (smp_sgl_err[1]),
    .smp_dbl_err   (smp_dbl_err[1]),
    .sum_valid     (sum_valid[1]),
    .sum_index     (sum_index[1]),
    .sum_re        (sum_re[1]),
    .sum_im        (sum_im[1]),
    .sum_ready     (sum_ready[1]),
    .test_valid    (test_valid[1]),
    .test_index    (test_index[1]),
    .test_pass     (test_pass[1]),
    .test_mag      (test_mag[1]),
    .used_sgl_err  (used_sgl_err[1]),
    .used_dbl_err  (used_dbl_err[1])
  );

  // Shared CORDIC
  logic [1:0]  cordic_req;
  logic [27:0] cordic_x [2];
  logic [27:0] cordic_y [2];
  logic        cordic_valid;
  logic        cordic_stream;
  logic [15:0] cordic_freq;

  iqa_cordic u_cordic (
    .clk       (clk_core),
    .rst       (rst_core),
    .rst_next  (rst_core_next),
    .scan_en   (scan_en),
    .req       (cordic_req),
    .x         (cordic_x),
    .y         (cordic_y),
    .out_valid (cordic_valid),
    .out_stream(cordic_stream),
    .out_freq  (cordic_freq)
  );

  // Tracking loops
  logic [1:0]   freq_load;
  logic [15:0]  freq_word     [2];
  logic [1:0]   sym_end;
  logic [31:0]  sym_end_index [2];
  logic [1:0]   sym_lock;
  logic [1:0]   xform_started;
  logic [1:0]   xform_skipped;
  logic [1:0]   rec_valid;
  logic [127:0] rec_data      [2];
  logic [1:0]   lock;
  logic [1:0]   track;
  logic [31:0]  stat_records  [2];
  logic [31:0]  stat_skips    [2];
  logic [31:0]  stat_ecc_corr [2];
  logic [31:0]  stat_ecc_det  [2];
  logic [15:0]  stat_freq     [2];
  logic [31:0]  stat_last_end [2];
  logic [1:0]   lock_toggle;
  logic [1:0]   ecc_toggle;
  logic [1:0]   skip_toggle;

  iqa_loop #(
    .STREAM (0)
  ) u_loop_0 (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_all       (rst_core_all),
    .restart       (restart[0]),
    .cfg_long_min  (cfg_long_min),
    .cfg_lock      (cfg_lock),
    .sum_valid     (sum_valid[0]),
    .sum_index     (sum_index[0]),
    .sum_re        (sum_re[0]),
    .sum_im        (sum_im[0]),
    .sum_ready     (sum_ready[0]),
    .test_valid    (test_valid[0]),
    .test_index    (test_index[0]),
    .test_pass     (test_pass[0]),
    .test_mag      (test_mag[0]),
    .used_sgl_err  (used_sgl_err[0]),
    .used_dbl_err  (used_dbl_err[0]),
    .load_sgl_err  (load_sgl_err[0]),
    .load_dbl_err  (load_dbl_err[0]),
    .cordic_req    (cordic_req[0]),
    .cordic_x      (cordic_x[0]),
    .cordic_y      (cordic_y[0]),
    .cordic_valid  (cordic_valid & ~cordic_stream),
    .cordic_freq   (cordic_freq),
    .freq_load     (freq_load[0]),
    .freq_word     (freq_word[0]),
    .sym_end       (sym_end[0]),
    .sym_end_index (sym_end_index[0]),
    .sym_lock      (sym_lock[0]),
    .xform_started (xform_started[0]),
    .xform_skipped (xform_skipped[0]),
    .rec_valid     (rec_valid[0]),
    .rec_data      (rec_data[0]),
    .lock          (lock[0]),
    .track         (track[0]),
    .stat_records  (stat_records[0]),
    .stat_skips    (stat_skips[0]),
    .stat_ecc_corr (stat_ecc_corr[0]),
    .stat_ecc_det  (stat_ecc_det[0]),
    .stat_freq     (stat_freq[0]),
    .stat_last_end (stat_last_end[0]),
    .lock_toggle   (lock_toggle[0]),
    .ecc_toggle    (ecc_toggle[0]),
    .skip_toggle   (skip_toggle[0])
  );

  iqa_loop #(
    .STREAM (1)
  ) u_loop_1 (
    .clk           (clk_core),
    .rst           (rst_core),
    .rst_all       (rst_core_all),
    .restart       (restart[1]),
    .cfg_long_min  (cfg_long_min),
    .cfg_lock      (cfg_lock),
    .sum_valid     (sum_valid[1]),
    .sum_index     (sum_index[1]),
    .sum_re        (sum_re[1]),
    .sum_im        (sum_im[1]),
    .sum_ready     (sum_ready[1]),
    .test_valid    (test_valid[1]),
    .test_index    (test_index[1]),
    .test_pass     (test_pass[1]),
    .test_mag      (test_mag[1]),
    .used_sgl_err  (used_sgl_err[1]),
    .used_dbl_err  (used_dbl_err[1]),
    .load_sgl_err  (load_sgl_err[1]),
    .load_dbl_err  (load_dbl_err[1]),
    .cordic_req    (cordic_req[1]),
    .cordic_x      (cordic_x[1]),
    .cordic_y      (cordic_y[1]),
    .cordic_valid  (cordic_valid & cordic_stream),
    .cordic_freq   (cordic_freq),
    .freq_load     (freq_load[1]),
    .freq_word     (freq_word[1]),
    .sym_end       (sym_end[1]),
    .sym_end_index (sym_end_index[1]),
    .sym_lock      (sym_lock[1]),
    .xform_started (xform_started[1]),
    .xform_skipped (xform_skipped[1]),
    .rec_valid     (rec_valid[1]),
    .rec_data      (rec_data[1]),
    .lock          (lock[1]),
    .track         (track[1]),
    .stat_records  (stat_records[1]),
    .stat_skips    (stat_skips[1]),
    .stat_ecc_corr (stat_ecc_corr[1]),
    .stat_ecc_det  (stat_ecc_det[1]),
    .stat_freq     (stat_freq[1]),
    .stat_last_end (stat_last_end[1]),
    .lock_toggle   (lock_toggle[1]),
    .ecc_toggle    (ecc_toggle[1]),
    .skip_toggle   (skip_toggle[1])
  );

  // Transform engine
  logic        rb_valid;
  logic        rb_ready;
  logic        rb_stream;
  logic [8:0]  rb_index;
  logic [34:0] rb_power;
  logic        rb_occupied;
  logic        rb_pass;
  logic        busy;
  logic        twiddle_done;
  logic [31:0] stat_transforms   [2];
  logic [31:0] stat_xform_cycles [2];
  logic [31:0] stat_bfly_cycles  [2];

  iqa_fft #(
    .NUM_CMUL (NUM_CMUL)
  ) u_fft (
    .clk               (clk_core),
    .rst               (rst_core),
    .rst_next          (rst_core_next),
    .scan_en           (scan_en),
    .cfg_acc_en        (cfg_acc_en),
    .cfg_occ_thr       (cfg_occ_thr),
    .freq_load         (freq_load),
    .freq_word         (freq_word),
    .sym_end           (sym_end),
    .sym_end_index     (sym_end_index),
    .sym_lock          (sym_lock),
    .xform_started     (xform_started),
    .xform_skipped     (xform_skipped),
    .ld_start          (ld_start),
    .ld_end            (ld_end),
    .ld_valid          (ld_valid),
    .ld_ready          (ld_ready),
    .ld_data           (ld_data),
    .ld_count          (ld_count),
    .rb_valid          (rb_valid),
    .rb_ready          (rb_ready),
    .rb_stream         (rb_stream),
    .rb_index          (rb_index),
    .rb_power          (rb_power),
    .rb_occupied       (rb_occupied),
    .rb_pass           (rb_pass),
    .busy              (busy),
    .twiddle_done      (twiddle_done),
    .stat_transforms   (stat_transforms),
    .stat_xform_cycles (stat_xform_cycles),
    .stat_bfly_cycles  (stat_bfly_cycles)
  );

  // Accumulators
  logic        acc_clear;
  logic        acc_clear_busy;
  logic        clear_toggle;
  logic        acc_rd_req;
  logic        acc_rd_stream;
  logic [8:0]  acc_rd_rb;
  logic        acc_rd_ack;
  logic [63:0] acc_rd_data;

  iqa_acc u_acc (
    .clk         (clk_core),
    .rst         (rst_core),
    .rst_all     (rst_core_all),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .rb_stream   (rb_stream),
    .rb_index    (rb_index),
    .rb_power    (rb_power),
    .rb_occupied (rb_occupied),
    .rb_pass     (rb_pass),
    .clear       (acc_clear),
    .clear_busy  (acc_clear_busy),
    .clear_toggle(clear_toggle),
    .rd_req      (acc_rd_req),
    .rd_stream   (acc_rd_stream),
    .rd_rb       (acc_rd_rb),
    .rd_ack      (acc_rd_ack),
    .rd_data     (acc_rd_data)
  );

  // Record formatter
  logic [31:0] stat_rec_dropped;
  logic        drop_toggle;

  iqa_rec u_rec (
    .clk          (clk_core),
    .rst          (rst_core),
    .rst_next     (rst_core_next),
    .rst_all      (rst_core_all),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_data     (rec_data),
    .m_rec_tdata  (m_rec_tdata),
    .m_rec_tlast  (m_rec_tlast),
    .m_rec_tvalid (m_rec_tvalid),
    .m_rec_tready (m_rec_tready),
    .dropped      (stat_rec_dropped),
    .drop_toggle  (drop_toggle)
  );

  // Core side of the bridge
  logic        core_ready;

  assign core_ready = twiddle_done & ~acc_clear_busy;

  // Host side
  iqa_host u_host (
    .clk_fabric        (clk_fabric),
    .rst_fabric        (rst_fabric),
    .rst_fabric_next   (rst_fabric_next),
    .rst_fabric_all    (rst_fabric_all),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .irq               (irq),
    .cfg_window        (cfg_window),
    .cfg_thr           (cfg_thr),
    .cfg_power_min     (cfg_power_min),
    .cfg_long_min      (cfg_long_min),
    .cfg_lock          (cfg_lock),
    .cfg_occ_thr       (cfg_occ_thr),
    .cfg_acc_en        (cfg_acc_en),
    .cfg_inj_mask      (cfg_inj_mask),
    .cfg_inj_stream    (cfg_inj_stream),
    .cfg_inj_index     (cfg_inj_index),
    .cfg_apply         (cfg_apply),
    .acc_clear         (acc_clear),
    .acc_rd_req        (acc_rd_req),
    .acc_rd_stream     (acc_rd_stream),
    .acc_rd_rb         (acc_rd_rb),
    .acc_rd_ack        (acc_rd_ack),
    .acc_rd_data       (acc_rd_data),
    .core_ready        (core_ready),
    .lock              (lock),
    .track             (track),
    .busy              (busy),
    .stat_records      (stat_records),
    .stat_transforms   (stat_transforms),
    .stat_skips        (stat_skips),
    .stat_ecc_corr     (stat_ecc_corr),
    .stat_ecc_det      (stat_ecc_det),
    .stat_freq         (stat_freq),
    .stat_last_end     (stat_last_end),
    .stat_xform_cycles (stat_xform_cycles),
    .stat_bfly_cycles  (stat_bfly_cycles),
    .samples           (samples),
    .stat_rec_dropped  (stat_rec_dropped),
    .lock_toggle       (lock_toggle),
    .ecc_toggle        (ecc_toggle),
    .skip_toggle       (skip_toggle),
    .drop_toggle       (drop_toggle),
    .clear_toggle      (clear_toggle),
    .ovf_toggle        (ovf_toggle)
  );

endmodule
