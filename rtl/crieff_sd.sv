// List sphere detector for the cross-polar 4096-QAM backhaul modem.
module crieff_sd
  import sd_pkg::*;
#(
  parameter int K = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         s_axis_tvalid,
  input  logic [63:0]  s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,

  output logic         m_axis_tvalid,
  output logic [143:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,

  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               clk_core;
  logic               rst_n_q;

  logic [63:0]        beat_data;
  logic               vector_valid;
  logic [9:0]         vector_position;
  logic               factor_valid;
  logic [6:0]         factor_index;
  logic               config_valid;
  logic               config_write;
  logic               window_end;
  logic               first_set_fetch;
  logic               window_close;
  logic               status_synchronized;
  logic               status_window_open;
  logic               cadence_error;
  logic               tlast_early_error;
  logic               tlast_missing_error;
  logic               vector_dropped_error;
  logic               factor_count_error;
  logic               access_dropped_error;
  logic               queue_overflow;

  logic               write_bank;
  logic               read_valid;
  logic               read_bank;
  logic [9:0]         read_position;
  logic               set_advance;
  logic               fetch_valid;
  logic               fetch_bank;
  logic [4:0]         fetch_set;

  logic               det_valid;
  logic               det_first;
  logic               det_last;
  logic [63:0]        det_y;
  logic [SET_WIDTH-1:0] det_set;

  logic [15:0]        pending_radius;
  logic [11:0]        pending_scale;
  logic               table_req_valid;
  logic               table_req_write;
  logic [7:0]         table_req_index;
  logic [47:0]        table_req_wdata;
  logic               table_rsp_valid;
  logic [47:0]        table_rsp_rdata;
  logic               response_valid;
  logic [63:0]        response_data;

  logic               rotation_valid;
  logic               rotation_first;
  logic               rotation_last;
  logic [31:0]        rotation_z1;
  logic [31:0]        rotation_z2;
  layer_factors_t     rotation_factors;

  logic               broadcast_valid;
  engine_broadcast_t  broadcast;
  logic [6*K-1:0]     broadcast_offset;
  logic [15:0]        radius;
  logic               tag_valid;
  logic               tag_first;
  logic               tag_last;
  logic [12*K-1:0]    tag_labels;

  logic [K-1:0]       point_valid;
  logic [16*K-1:0]    point_total;
  logic [12*K-1:0]    point_label;

  logic               llr_valid;
  logic               llr_last;
  logic [143:0]       llr_data;

  // CLOCK AND RESET
  clock_mux u_clock_mux (
    .clock0    (clk),
    .clock1    (scan_clk),
    .select    (test_mode),
    .clock_out (clk_core)
  );

  always_ff @(posedge clk_core) begin
    rst_n_q <= rst_n;
  end

  // Chains are stitched after placement.
  assign scan_out = '0;

  // INPUT AND BUFFERS
  sd_input u_input (
    .clk                  (clk_core),
    .rst_n_q              (rst_n_q),
    .scan_en              (scan_en),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tdata         (s_axis_tdata),
    .s_axis_tuser         (s_axis_tuser),
    .s_axis_tlast         (s_axis_tlast),
    .beat_data            (beat_data),
    .vector_valid         (vector_valid),
    .vector_position      (vector_position),
    .factor_valid         (factor_valid),
    .factor_index         (factor_index),
    .config_valid         (config_valid),
    .config_write         (config_write),
    .window_end           (window_end),
    .first_set_fetch      (first_set_fetch),
    .window_close         (window_close),
    .status_synchronized  (status_synchronized),
    .status_window_open   (status_window_open),
    .cadence_error        (cadence_error),
    .tlast_early_error    (tlast_early_error),
    .tlast_missing_error  (tlast_missing_error),
    .vector_dropped_error (vector_dropped_error),
    .factor_count_error   (factor_count_error),
    .access_dropped_error (access_dropped_error)
  );

  sd_frame_control u_frame_control (
    .clk             (clk_core),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .window_end      (window_end),
    .window_close    (window_close),
    .first_set_fetch (first_set_fetch),
    .write_bank      (write_bank),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_position   (read_position),
    .set_advance     (set_advance),
    .fetch_valid     (fetch_valid),
    .fetch_bank      (fetch_bank),
    .fetch_set       (fetch_set),
    .det_valid       (det_valid),
    .det_first       (det_first),
    .det_last        (det_last)
  );

  sd_vector_buffer u_vector_buffer (
    .clk             (clk_core),
    .rst_n_q         (rst_n_q),
    .scan_en         (scan_en),
    .vector_valid    (vector_valid),
    .vector_position (vector_position),
    .beat_data       (beat_data),
    .write_bank      (write_bank),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_position   (read_position),
    .det_y           (det_y)
  );

  sd_factor_store u_factor_store (
    .clk          (clk_core),
    .rst_n_q      (rst_n_q),
    .scan_en      (scan_en),
    .factor_valid (factor_valid),
    .factor_index (factor_index),
    .beat_data    (beat_data),
    .write_bank   (write_bank),
    .fetch_valid  (fetch_valid),
    .fetch_bank   (fetch_bank),
    .fetch_set    (fetch_set),
    .set_advance  (set_advance),
    .det_set      (det_set)
  );

  // CONFIGURATION
  sd_config #(
    .K (K)
  ) u_config (
    .clk                  (clk_core),
    .rst_n_q              (rst_n_q),
    .scan_en              (scan_en),
    .config_valid         (config_valid),
    .config_write         (config_write),
    .beat_data            (beat_data),
    .window_close         (window_close),
    .status_synchronized  (status_synchronized),
    .status_window_open   (status_window_open),
    .cadence_error        (cadence_error),
    .tlast_early_error    (tlast_early_error),
    .tlast_missing_error  (tlast_missing_error),
    .vector_dropped_error (vector_dropped_error),
    .factor_count_error   (factor_count_error),
    .queue_overflow       (queue_overflow),
    .access_dropped_error (access_dropped_error),
    .pending_radius       (pending_radius),
    .pending_scale        (pending_scale),
    .table_req_valid      (table_req_valid),
    .table_req_write      (table_req_write),
    .table_req_index      (table_req_index),
    .table_req_wdata      (table_req_wdata),
    .table_rsp_valid      (table_rsp_valid),
    .table_rsp_rdata      (table_rsp_rdata),
    .response_valid       (response_valid),
    .response_data        (response_data)
  );

  // DETECTION
  sd_rotation u_rotation (
    .clk              (clk_core),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .det_valid        (det_valid),
    .det_first        (det_first),
    .det_last         (det_last),
    .det_y            (det_y),
    .det_set          (det_set),
    .rotation_valid   (rotation_valid),
    .rotation_first   (rotation_first),
    .rotation_last    (rotation_last),
    .rotation_z1      (rotation_z1),
    .rotation_z2      (rotation_z2),
    .rotation_factors (rotation_factors)
  );

  sd_list #(
    .K (K)
  ) u_list (
    .clk              (clk_core),
    .rst_n_q          (rst_n_q),
    .scan_en          (scan_en),
    .rotation_valid   (rotation_valid),
    .rotation_first   (rotation_first),
    .rotation_last    (rotation_last),
    .rotation_z1      (rotation_z1),
    .rotation_z2      (rotation_z2),
    .rotation_factors (rotation_factors),
    .pending_radius   (pending_radius),
    .table_req_valid  (table_req_valid),
    .table_req_write  (table_req_write),
    .table_req_index  (table_req_index),
    .table_req_wdata  (table_req_wdata),
    .table_rsp_valid  (table_rsp_valid),
    .table_rsp_rdata  (table_rsp_rdata),
    .broadcast_valid  (broadcast_valid),
    .broadcast        (broadcast),
    .broadcast_offset (broadcast_offset),
    .radius           (radius),
    .tag_valid        (tag_valid),
    .tag_first        (tag_first),
    .tag_last         (tag_last),
    .tag_labels       (tag_labels)
  );

  for (genvar k = 0; k < K; k++) begin : g_engine
    sd_engine u_engine (
      .clk              (clk_core),
      .rst_n_q          (rst_n_q),
      .scan_en          (scan_en),
      .broadcast_valid  (broadcast_valid),
      .broadcast        (broadcast),
      .broadcast_offset (broadcast_offset[6*k +: 6]),
      .radius           (radius),
      .point_valid      (point_valid[k]),
      .point_total      (point_total[16*k +: 16]),
      .point_label      (point_label[12*k +: 12])
    );
  end

  sd_llr #(
    .K (K)
  ) u_llr (
    .clk           (clk_core),
    .rst_n_q       (rst_n_q),
    .scan_en       (scan_en),
    .tag_valid     (tag_valid),
    .tag_first     (tag_first),
    .tag_last      (tag_last),
    .tag_labels    (tag_labels),
    .point_valid   (point_valid),
    .point_total   (point_total),
    .point_label   (point_label),
    .pending_scale (pending_scale),
    .llr_valid     (llr_valid),
    .llr_last      (llr_last),
    .llr_data      (llr_data)
  );

  // OUTPUT
  sd_output u_output (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .rst_n_q        (rst_n_q),
    .scan_en        (scan_en),
    .llr_valid      (llr_valid),
    .llr_last       (llr_last),
    .llr_data       (llr_data),
    .response_valid (response_valid),
    .response_data  (response_data),
    .queue_overflow (queue_overflow),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tlast   (m_axis_tlast)
  );

endmodule
