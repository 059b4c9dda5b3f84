// rosendale_gfp top level
module rosendale_gfp
  import rosendale_gfp_pkg::*;
#(
  parameter int NUM_VCG = 12
) (
  input  logic         clk_line,
  input  logic         rst_line_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         clk_cfg,
  input  logic         rst_cfg_n,

  input  logic         s_axis_tvalid,
  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [4:0]   s_axis_tuser,
  output logic         s_axis_tready,

  output logic         fab_credit_valid,
  output logic [4:0]   fab_credit_client,
  output logic [7:0]   fab_credit_words,
  output logic         fab_credit_desc,

  input  logic         map_req,
  input  logic         map_frame_sync,
  output logic [63:0]  map_data,
  output logic         map_data_valid,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  // Chains are stitched after layout.
  assign scan_out = '0;

  // clocks, gates and resets
  logic line_root;
  logic fab_root;
  logic cfg_root;
  logic gclk_ingress;
  logic gclk_queue;
  logic gclk_encap;
  logic gclk_dist;
  logic en_ingress;
  logic en_queue;
  logic en_encap;
  logic en_dist;
  logic line_rst_n;
  logic fab_rst_n;
  logic cfg_rst_n;
  logic fab_rst_in_line_n;
  logic line_rst_in_fab_n;

  logic wake_ingress;
  logic wake_queue;
  logic wake_sched;
  logic wake_encap;
  logic wake_dist;
  logic regs_dist_wake;
  logic client_write;

  clocks u_clocks (
    .clk_line         (clk_line),
    .clk_fab          (clk_fab),
    .clk_cfg          (clk_cfg),
    .scan_clk         (scan_clk),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .rst_line_n       (rst_line_n),
    .rst_fab_n        (rst_fab_n),
    .rst_cfg_n        (rst_cfg_n),
    .wake_ingress     (wake_ingress),
    .wake_queue       (wake_queue | wake_sched),
    .wake_encap       (wake_encap),
    .wake_dist        (wake_dist | regs_dist_wake),
    .line_root        (line_root),
    .fab_root         (fab_root),
    .cfg_root         (cfg_root),
    .gclk_ingress     (gclk_ingress),
    .gclk_queue       (gclk_queue),
    .gclk_encap       (gclk_encap),
    .gclk_dist        (gclk_dist),
    .en_ingress       (en_ingress),
    .en_queue         (en_queue),
    .en_encap         (en_encap),
    .en_dist          (en_dist),
    .line_rst_n       (line_rst_n),
    .fab_rst_n        (fab_rst_n),
    .cfg_rst_n        (cfg_rst_n),
    .fab_rst_in_line_n(fab_rst_in_line_n),
    .line_rst_in_fab_n(line_rst_in_fab_n)
  );

  // ingress FIFOs between the fabric and line sides
  logic         fifo_write_enable;
  logic [6:0]   fifo_write_address;
  logic [63:0]  fifo_write_low;
  logic [63:0]  fifo_write_high;
  logic [63:0]  fifo_write_side;
  logic [7:0]   fifo_write_gray;
  logic [7:0]   fifo_read_gray;
  logic         fifo_read_enable;
  logic [6:0]   fifo_read_address;
  logic [63:0]  fifo_read_low;
  logic [63:0]  fifo_read_high;
  logic [63:0]  fifo_read_side;
  logic [71:0]  credit_slots;
  logic [2:0]   credit_write_gray;
  logic [2:0]   credit_read_gray;

  regfile_128x64 u_ingress_fifo_low (
    .scan_en(scan_en),
    .wclk   (fab_root),
    .we     (fifo_write_enable),
    .waddr  (fifo_write_address),
    .wdata  (fifo_write_low),
    .rclk   (gclk_ingress),
    .re     (fifo_read_enable),
    .raddr  (fifo_read_address),
    .rdata  (fifo_read_low)
  );

  regfile_128x64 u_ingress_fifo_high (
    .scan_en(scan_en),
    .wclk   (fab_root),
    .we     (fifo_write_enable),
    .waddr  (fifo_write_address),
    .wdata  (fifo_write_high),
    .rclk   (gclk_ingress),
    .re     (fifo_read_enable),
    .raddr  (fifo_read_address),
    .rdata  (fifo_read_high)
  );

  regfile_128x64 u_ingress_fifo_side (
    .scan_en(scan_en),
    .wclk   (fab_root),
    .we     (fifo_write_enable),
    .waddr  (fifo_write_address),
    .wdata  (fifo_write_side),
    .rclk   (gclk_ingress),
    .re     (fifo_read_enable),
    .raddr  (fifo_read_address),
    .rdata  (fifo_read_side)
  );

  ingress_fab u_ingress_fab (
    .clk               (fab_root),
    .fab_rst_n         (fab_rst_n),
    .line_rst_in_fab_n (line_rst_in_fab_n),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tready     (s_axis_tready),
    .fab_credit_valid  (fab_credit_valid),
    .fab_credit_client (fab_credit_client),
    .fab_credit_words  (fab_credit_words),
    .fab_credit_desc   (fab_credit_desc),
    .fifo_write_enable (fifo_write_enable),
    .fifo_write_address(fifo_write_address),
    .fifo_write_low    (fifo_write_low),
    .fifo_write_high   (fifo_write_high),
    .fifo_write_side   (fifo_write_side),
    .fifo_write_gray   (fifo_write_gray),
    .fifo_read_gray    (fifo_read_gray),
    .credit_slots      (credit_slots),
    .credit_write_gray (credit_write_gray),
    .credit_read_gray  (credit_read_gray)
  );

  // queue write port and frame events
  logic         q_wr_valid;
  logic [4:0]   q_wr_client;
  logic [6:0]   q_wr_word;
  logic [127:0] q_wr_data;
  logic         q_wr_ready;
  logic         q_desc_wr_valid;
  logic [4:0]   q_desc_wr_client;
  logic [2:0]   q_desc_wr_index;
  logic [31:0]  q_desc_wr_data;
  logic         q_desc_wr_ready;
  logic         free_valid;
  logic [4:0]   free_client;
  logic [7:0]   free_words;
  logic         frame_start_valid;
  logic [4:0]   frame_start_client;
  logic         frame_done_valid;
  logic [4:0]   frame_done_client;
  logic [15:0]  discarded_frames;
  logic [15:0]  null_beats;
  logic         beat_waiting;

  ingress_line u_ingress_line (
    .clk               (gclk_ingress),
    .clk_ungated       (line_root),
    .line_rst_n        (line_rst_n),
    .fab_rst_in_line_n (fab_rst_in_line_n),
    .gate_enable       (en_ingress),
    .fifo_read_enable  (fifo_read_enable),
    .fifo_read_address (fifo_read_address),
    .fifo_read_low     (fifo_read_low),
    .fifo_read_high    (fifo_read_high),
    .fifo_read_side    (fifo_read_side[21:0]),
    .fifo_write_gray   (fifo_write_gray),
    .fifo_read_gray    (fifo_read_gray),
    .credit_slots      (credit_slots),
    .credit_write_gray (credit_write_gray),
    .credit_read_gray  (credit_read_gray),
    .q_wr_valid        (q_wr_valid),
    .q_wr_client       (q_wr_client),
    .q_wr_word         (q_wr_word),
    .q_wr_data         (q_wr_data),
    .q_wr_ready        (q_wr_ready),
    .q_desc_wr_valid   (q_desc_wr_valid),
    .q_desc_wr_client  (q_desc_wr_client),
    .q_desc_wr_index   (q_desc_wr_index),
    .q_desc_wr_data    (q_desc_wr_data),
    .q_desc_wr_ready   (q_desc_wr_ready),
    .free_valid        (free_valid),
    .free_client       (free_client),
    .free_words        (free_words),
    .frame_start_valid (frame_start_valid),
    .frame_start_client(frame_start_client),
    .abort_desc_valid  (1'b0),
    .abort_desc_client (5'd0),
    .discarded_frames  (discarded_frames),
    .null_beats        (null_beats),
    .beat_waiting      (beat_waiting),
    .wake              (wake_ingress)
  );

  // queue read port, descriptor reads and picks
  logic         q_rd_valid;
  logic [4:0]   q_rd_client;
  logic [6:0]   q_rd_word;
  logic         q_rd_pair;
  logic [255:0] q_rd_data;
  logic         desc_rd_valid;
  logic [4:0]   desc_rd_client;
  logic [2:0]   desc_rd_index;
  logic [31:0]  desc_rd_data;
  logic         desc_written_valid;
  logic [4:0]   desc_written_client;
  logic         sched_idle;
  logic         encap_queue_wake;

  queue u_queue (
    .clk                (gclk_queue),
    .rst_n              (line_rst_n),
    .scan_en            (scan_en),
    .line_clk           (line_root),
    .gate_open          (en_queue),
    .ingress_beat       (beat_waiting),
    .encap_frame_word   (encap_queue_wake),
    .sched_idle         (sched_idle),
    .q_wr_valid         (q_wr_valid),
    .q_wr_client        (q_wr_client),
    .q_wr_word          (q_wr_word),
    .q_wr_data          (q_wr_data),
    .q_wr_ready         (q_wr_ready),
    .q_desc_wr_valid    (q_desc_wr_valid),
    .q_desc_wr_client   (q_desc_wr_client),
    .q_desc_wr_index    (q_desc_wr_index),
    .q_desc_wr_data     (q_desc_wr_data),
    .q_desc_wr_ready    (q_desc_wr_ready),
    .q_rd_valid         (q_rd_valid),
    .q_rd_client        (q_rd_client),
    .q_rd_word          (q_rd_word),
    .q_rd_pair          (q_rd_pair),
    .q_rd_data          (q_rd_data),
    .desc_rd_valid      (desc_rd_valid),
    .desc_rd_client     (desc_rd_client),
    .desc_rd_index      (desc_rd_index),
    .desc_rd_data       (desc_rd_data),
    .desc_written_valid (desc_written_valid),
    .desc_written_client(desc_written_client),
    .wake               (wake_queue)
  );

  // configuration
  logic [NUM_CLIENTS-1:0][4:0] client_vcg;
  logic [NUM_CLIENTS-1:0]      client_en;
  logic [NUM_CLIENTS-1:0][3:0] client_weight;
  logic                        client_config_changed;

  logic [NUM_VCG-1:0] next_req;
  logic               next_valid;
  logic [4:0]         next_vcg;
  logic [4:0]         next_client;
  logic [11:0]        next_len;
  logic [7:0]         next_words;
  logic [6:0]         next_start;
  logic               next_coming;

  sched #(
    .NUM_VCG(NUM_VCG)
  ) u_sched (
    .clk                  (gclk_queue),
    .rst_n                (line_rst_n),
    .line_clk             (line_root),
    .gate_open            (en_queue),
    .client_vcg           (client_vcg),
    .client_en            (client_en),
    .client_weight        (client_weight),
    .client_config_changed(client_config_changed),
    .client_write         (client_write),
    .desc_written_valid   (desc_written_valid),
    .desc_written_client  (desc_written_client),
    .desc_rd_valid        (desc_rd_valid),
    .desc_rd_client       (desc_rd_client),
    .desc_rd_index        (desc_rd_index),
    .desc_rd_data         (desc_rd_data),
    .next_req             (next_req),
    .next_valid           (next_valid),
    .next_vcg             (next_vcg),
    .next_client          (next_client),
    .next_len             (next_len),
    .next_words           (next_words),
    .next_start           (next_start),
    .frame_start_valid    (frame_start_valid),
    .frame_start_client   (frame_start_client),
    .frame_done_valid     (frame_done_valid),
    .frame_done_client    (frame_done_client),
    .next_coming          (next_coming),
    .idle                 (sched_idle),
    .wake                 (wake_sched)
  );

  // VCG FIFO memory, written by the encapsulator and read by the distributor
  logic        vf_we;
  logic [6:0]  vf_waddr;
  logic [63:0] vf_wdata;
  logic        vf_re;
  logic [6:0]  vf_raddr;
  logic [63:0] vf_rdata;

  regfile_128x64 u_vcg_fifo (
    .scan_en(scan_en),
    .wclk   (gclk_encap),
    .we     (vf_we),
    .waddr  (vf_waddr),
    .wdata  (vf_wdata),
    .rclk   (gclk_dist),
    .re     (vf_re),
    .raddr  (vf_raddr),
    .rdata  (vf_rdata)
  );

  logic        fifo_rd_valid;
  logic [4:0]  fifo_rd_vcg;
  logic        fifo_wr_valid;
  logic [4:0]  fifo_wr_vcg;
  logic [6:0]  fifo_wr_address;
  logic        fifo_wr_end;
  logic [2:0]  fifo_wr_end_byte;
  logic        flush_valid;
  logic [4:0]  flush_vcg;
  logic [3:0]  flush_unsent;
  logic        flush_done_valid;
  logic [4:0]  flush_done_vcg;
  logic        encap_active;
  logic        refill_busy;
  logic [15:0] aborted_frames;

  encap #(
    .NUM_VCG(NUM_VCG)
  ) u_encap (
    .clk               (gclk_encap),
    .clk_ungated       (line_root),
    .rst_n             (line_rst_n),
    .gate_open         (en_encap),
    .fifo_rd_valid     (fifo_rd_valid),
    .fifo_rd_vcg       (fifo_rd_vcg),
    .fifo_wr_valid     (fifo_wr_valid),
    .fifo_wr_vcg       (fifo_wr_vcg),
    .fifo_wr_address   (fifo_wr_address),
    .fifo_wr_end       (fifo_wr_end),
    .fifo_wr_end_byte  (fifo_wr_end_byte),
    .flush_valid       (flush_valid),
    .flush_vcg         (flush_vcg),
    .flush_unsent      (flush_unsent),
    .flush_done_valid  (flush_done_valid),
    .flush_done_vcg    (flush_done_vcg),
    .refill_busy       (refill_busy),
    .encap_active      (encap_active),
    .vf_we             (vf_we),
    .vf_waddr          (vf_waddr),
    .vf_wdata          (vf_wdata),
    .q_rd_valid        (q_rd_valid),
    .q_rd_client       (q_rd_client),
    .q_rd_word         (q_rd_word),
    .q_rd_pair         (q_rd_pair),
    .q_rd_data         (q_rd_data),
    .next_req          (next_req),
    .next_valid        (next_valid),
    .next_vcg          (next_vcg),
    .next_client       (next_client),
    .next_len          (next_len),
    .next_words        (next_words),
    .next_start        (next_start),
    .next_coming       (next_coming),
    .frame_start_valid (frame_start_valid),
    .frame_start_client(frame_start_client),
    .frame_done_valid  (frame_done_valid),
    .frame_done_client (frame_done_client),
    .free_valid        (free_valid),
    .free_client       (free_client),
    .free_words        (free_words),
    .aborted_frames    (aborted_frames),
    .queue_wake        (encap_queue_wake),
    .wake              (wake_encap)
  );

  // distributor and its calendar access
  logic        dist_enable;
  logic        cal_swap_req;
  logic        cal_swap_bank;
  logic        status_clear;
  logic        cal_req;
  logic        cal_we;
  logic        cal_bank;
  logic [7:0]  cal_addr;
  logic [63:0] cal_wdata;
  logic        cal_done;
  logic [63:0] cal_rdata;
  logic        cal_refused;
  logic        dist_active_bank;
  logic        dist_swap_armed;
  logic        dist_in_lock;
  logic        dist_enabled;
  logic        dist_swap_contradicted;
  logic [15:0] align_errors;

  distributor #(
    .NUM_VCG(NUM_VCG)
  ) u_dist (
    .clk                   (gclk_dist),
    .clk_ungated           (line_root),
    .rst_n                 (line_rst_n),
    .gate_open             (en_dist),
    .scan_en               (scan_en),
    .map_req               (map_req),
    .map_frame_sync        (map_frame_sync),
    .map_data              (map_data),
    .map_data_valid        (map_data_valid),
    .vf_re                 (vf_re),
    .vf_raddr              (vf_raddr),
    .vf_rdata              (vf_rdata),
    .fifo_rd_valid         (fifo_rd_valid),
    .fifo_rd_vcg           (fifo_rd_vcg),
    .fifo_wr_valid         (fifo_wr_valid),
    .fifo_wr_vcg           (fifo_wr_vcg),
    .fifo_wr_address       (fifo_wr_address),
    .fifo_wr_end           (fifo_wr_end),
    .fifo_wr_end_byte      (fifo_wr_end_byte),
    .flush_valid           (flush_valid),
    .flush_vcg             (flush_vcg),
    .flush_unsent          (flush_unsent),
    .flush_done_valid      (flush_done_valid),
    .flush_done_vcg        (flush_done_vcg),
    .encap_active          (encap_active),
    .refill_busy           (refill_busy),
    .register_access       (regs_dist_wake),
    .dist_enable           (dist_enable),
    .cal_swap_req          (cal_swap_req),
    .cal_swap_bank         (cal_swap_bank),
    .status_clear          (status_clear),
    .cal_req               (cal_req),
    .cal_we                (cal_we),
    .cal_bank              (cal_bank),
    .cal_addr              (cal_addr),
    .cal_wdata             (cal_wdata),
    .cal_done              (cal_done),
    .cal_rdata             (cal_rdata),
    .cal_refused           (cal_refused),
    .dist_active_bank      (dist_active_bank),
    .dist_swap_armed       (dist_swap_armed),
    .dist_in_lock          (dist_in_lock),
    .dist_enabled          (dist_enabled),
    .dist_swap_contradicted(dist_swap_contradicted),
    .align_errors          (align_errors),
    .wake                  (wake_dist)
  );

  regs u_regs (
    .cfg_clk               (cfg_root),
    .cfg_rst_n             (cfg_rst_n),
    .cfg_req               (cfg_req),
    .cfg_we                (cfg_we),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_ack               (cfg_ack),
    .cfg_rdata             (cfg_rdata),
    .line_clk              (line_root),
    .line_rst_n            (line_rst_n),
    .client_vcg            (client_vcg),
    .client_en             (client_en),
    .client_weight         (client_weight),
    .client_config_changed (client_config_changed),
    .dist_enable           (dist_enable),
    .cal_swap_req          (cal_swap_req),
    .cal_swap_bank         (cal_swap_bank),
    .status_clear          (status_clear),
    .cal_req               (cal_req),
    .cal_we                (cal_we),
    .cal_bank              (cal_bank),
    .cal_addr              (cal_addr),
    .cal_wdata             (cal_wdata),
    .cal_done              (cal_done),
    .cal_rdata             (cal_rdata),
    .cal_refused           (cal_refused),
    .dist_active_bank      (dist_active_bank),
    .dist_swap_armed       (dist_swap_armed),
    .dist_in_lock          (dist_in_lock),
    .dist_enabled          (dist_enabled),
    .dist_swap_contradicted(dist_swap_contradicted),
    .align_errors          (align_errors),
    .discarded_frames      (discarded_frames),
    .aborted_frames        (aborted_frames),
    .null_beats            (null_beats),
    .client_write          (client_write),
    .dist_wake             (regs_dist_wake)
  );

endmodule
