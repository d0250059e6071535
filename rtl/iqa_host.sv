// Host interface

module iqa_host (
  input  logic        clk_fabric,
  input  logic        rst_fabric,
  input  logic        rst_fabric_next,
  input  logic        rst_fabric_all,
  input  logic        clk_core,
  input  logic        rst_core,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        irq,

  output logic [8:0]  cfg_window,
  output logic [7:0]  cfg_thr,
  output logic [16:0] cfg_power_min,
  output logic [7:0]  cfg_long_min,
  output logic [15:0] cfg_lock,
  output logic [31:0] cfg_occ_thr,
  output logic        cfg_acc_en,
  output logic [6:0]  cfg_inj_mask,
  output logic        cfg_inj_stream,
  output logic [31:0] cfg_inj_index,
  output logic        cfg_apply,

  output logic        acc_clear,
  output logic        acc_rd_req,
  output logic        acc_rd_stream,
  output logic [8:0]  acc_rd_rb,
  input  logic        acc_rd_ack,
  input  logic [63:0] acc_rd_data,

  input  logic        core_ready,
  input  logic [1:0]  lock,
  input  logic [1:0]  track,
  input  logic        busy,
  input  logic [31:0] stat_records      [2],
  input  logic [31:0] stat_transforms   [2],
  input  logic [31:0] stat_skips        [2],
  input  logic [31:0] stat_ecc_corr     [2],
  input  logic [31:0] stat_ecc_det      [2],
  input  logic [15:0] stat_freq         [2],
  input  logic [31:0] stat_last_end     [2],
  input  logic [31:0] stat_xform_cycles [2],
  input  logic [31:0] stat_bfly_cycles  [2],
  input  logic [31:0] samples           [2],
  input  logic [31:0] stat_rec_dropped,

  input  logic [1:0]  lock_toggle,
  input  logic [1:0]  ecc_toggle,
  input  logic [1:0]  skip_toggle,
  input  logic        drop_toggle,
  input  logic        clear_toggle,
  input  logic [1:0]  ovf_toggle
);

  logic         ready_level;
  logic         fabric_core_ready;
  logic         read_request;
  logic         read_accumulator;
  logic [10:0]  read_address;
  logic         read_done;
  logic         read_error;
  logic [63:0]  held_data;
  logic         apply_request;
  logic         apply_taken;
  logic         clear_request;
  logic         clear_taken;
  logic [130:0] configuration;

  iqa_ahb u_ahb (
    .clk               (clk_fabric),
    .rst               (rst_fabric),
    .rst_next          (rst_fabric_next),
    .rst_all           (rst_fabric_all),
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
    .core_ready        (ready_level),
    .lock              (lock),
    .track             (track),
    .busy              (busy),
    .lock_toggle       (lock_toggle),
    .ovf_toggle        (ovf_toggle),
    .ecc_toggle        (ecc_toggle),
    .skip_toggle       (skip_toggle),
    .drop_toggle       (drop_toggle),
    .clear_toggle      (clear_toggle),
    .fabric_core_ready (fabric_core_ready),
    .read_request      (read_request),
    .read_accumulator  (read_accumulator),
    .read_address      (read_address),
    .read_done         (read_done),
    .read_error        (read_error),
    .held_data         (held_data),
    .apply_request     (apply_request),
    .apply_taken       (apply_taken),
    .clear_request     (clear_request),
    .clear_taken       (clear_taken),
    .configuration     (configuration)
  );

  iqa_bridge u_bridge (
    .clk_fabric        (clk_fabric),
    .rst_fabric        (rst_fabric),
    .fabric_core_ready (fabric_core_ready),
    .read_request      (read_request),
    .read_accumulator  (read_accumulator),
    .read_address      (read_address),
    .read_done         (read_done),
    .read_error        (read_error),
    .held_data         (held_data),
    .apply_request     (apply_request),
    .apply_taken       (apply_taken),
    .clear_request     (clear_request),
    .clear_taken       (clear_taken),
    .configuration     (configuration),
    .clk_core          (clk_core),
    .rst_core          (rst_core),
    .core_ready        (core_ready),
    .ready_level       (ready_level),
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
    .stat_rec_dropped  (stat_rec_dropped)
  );

endmodule
