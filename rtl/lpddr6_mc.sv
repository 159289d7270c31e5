// LPDDR6 memory controller channel slice

module lpddr6_mc
  import lpddr6_mc_pkg::*;
#(
  parameter int QUEUE_LINES = 24
) (
  input  logic [7:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [7:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [7:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [7:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  input  logic         clk,
  input  logic         rst_n,

  output logic [3:0]   dfi0_cmd,
  output logic [3:0]   dfi0_bank,
  output logic [15:0]  dfi0_row,
  output logic [5:0]   dfi0_col,
  output logic [127:0] dfi0_wrdata,
  output logic [15:0]  dfi0_wrdata_mask,
  output logic [7:0]   dfi0_wrmeta,
  output logic [7:0]   dfi0_wrmeta_mask,
  output logic         dfi0_wrdata_en,
  input  logic [127:0] dfi0_rddata,
  input  logic [7:0]   dfi0_rdmeta,
  input  logic         dfi0_rddata_valid,
  output logic [3:0]   dfi1_cmd,
  output logic [3:0]   dfi1_bank,
  output logic [15:0]  dfi1_row,
  output logic [5:0]   dfi1_col,
  output logic [127:0] dfi1_wrdata,
  output logic [15:0]  dfi1_wrdata_mask,
  output logic [7:0]   dfi1_wrmeta,
  output logic [7:0]   dfi1_wrmeta_mask,
  output logic         dfi1_wrdata_en,
  input  logic [127:0] dfi1_rddata,
  input  logic [7:0]   dfi1_rdmeta,
  input  logic         dfi1_rddata_valid,
  input  logic         dfi_init_complete,

  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  // Scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // Synchronize resets
  logic reset;
  logic port_reset;
  logic reg_reset;
  logic reg_port_reset;

  reset_sync u_clk_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (reset),
    .port_reset (port_reset)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .scan_mode  (scan_mode),
    .reset      (reg_reset),
    .port_reset (reg_port_reset)
  );

  // Accept and map requests
  logic         ar_map_valid;
  logic [7:0]   ar_map_id;
  logic [31:5]  ar_map_address;
  logic [7:0]   ar_map_len;
  logic [1:0]   ar_map_response;
  logic         aw_map_valid;
  logic [7:0]   aw_map_id;
  logic [31:5]  aw_map_address;
  logic [4:0]   aw_map_entry;
  logic         rq_release;
  logic         wq_alloc_valid;
  logic [4:0]   wq_alloc_entry;
  logic         wq_alloc_take;
  logic         wbuf_write;
  logic [5:0]   wbuf_address;
  logic [255:0] wbuf_data;
  logic [31:0]  wbuf_strobe;
  logic         error_read;
  logic         error_write;

  axi_ingress #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_axi_ingress (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .axi_awid        (axi_awid),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_awsize      (axi_awsize),
    .axi_awburst     (axi_awburst),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_arsize      (axi_arsize),
    .axi_arburst     (axi_arburst),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .ar_map_valid    (ar_map_valid),
    .ar_map_id       (ar_map_id),
    .ar_map_address  (ar_map_address),
    .ar_map_len      (ar_map_len),
    .ar_map_response (ar_map_response),
    .aw_map_valid    (aw_map_valid),
    .aw_map_id       (aw_map_id),
    .aw_map_address  (aw_map_address),
    .aw_map_entry    (aw_map_entry),
    .rq_release      (rq_release),
    .wq_alloc_valid  (wq_alloc_valid),
    .wq_alloc_entry  (wq_alloc_entry),
    .wq_alloc_take   (wq_alloc_take),
    .wbuf_write      (wbuf_write),
    .wbuf_address    (wbuf_address),
    .wbuf_data       (wbuf_data),
    .wbuf_strobe     (wbuf_strobe),
    .error_read      (error_read),
    .error_write     (error_write)
  );

  logic        rq_enq_valid;
  mc_request_t rq_enq_request;
  logic        wq_enq_valid;
  mc_request_t wq_enq_request;
  logic [4:0]  wq_enq_entry;

  address_map u_address_map (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .ar_map_valid    (ar_map_valid),
    .ar_map_id       (ar_map_id),
    .ar_map_address  (ar_map_address),
    .ar_map_len      (ar_map_len),
    .ar_map_response (ar_map_response),
    .aw_map_valid    (aw_map_valid),
    .aw_map_id       (aw_map_id),
    .aw_map_address  (aw_map_address),
    .aw_map_entry    (aw_map_entry),
    .rq_enq_valid    (rq_enq_valid),
    .rq_enq_request  (rq_enq_request),
    .wq_enq_valid    (wq_enq_valid),
    .wq_enq_request  (wq_enq_request),
    .wq_enq_entry    (wq_enq_entry)
  );

  // Share scheduler state with the queues
  mc_issue_t [1:0]       issue;
  logic [1:0][15:0]      event_key;
  logic [1:0]            holds_bank;
  logic [1:0]            holds_every_bank;
  logic [1:0]            holds_precharge;
  logic [1:0][3:0]       read_held_bank;
  logic [1:0][3:0]       write_held_bank;
  logic [1:0]            dirty_valid;
  logic [1:0][3:0]       dirty_bank;
  logic [31:0]           bank_ready_a;
  logic [31:0]           bank_ready_b;
  logic [1:0]            write_marked;
  logic [15:0]           pair_busy;
  logic [15:0]           read_pair_members;
  logic [15:0]           write_pair_members;
  logic                  read_pair_found;
  logic [4:0]            read_pair_entry;
  logic                  read_pair_issued;
  logic                  write_pair_found;
  logic [4:0]            write_pair_entry;
  logic                  write_pair_issued;

  logic [1:0]            read_lookup_open;
  logic [1:0][15:0]      read_lookup_row;
  logic [1:0][13:0]      read_lookup_tag;
  logic [1:0]            read_lookup_tag_valid;
  logic [1:0]            read_lookup_dirty;
  logic [1:0]            write_lookup_open;
  logic [1:0][15:0]      write_lookup_row;
  logic [1:0][13:0]      write_lookup_tag;
  logic [1:0]            write_lookup_tag_valid;
  logic [1:0]            write_lookup_dirty;

  logic [1:0]            read_offer_valid;
  logic [1:0]            read_offer_data;
  logic [1:0][4:0]       read_offer_entry;
  logic [1:0][31:0]      read_offer_command;
  logic [1:0]            write_offer_valid;
  logic [1:0]            write_offer_data;
  logic [1:0][4:0]       write_offer_entry;
  logic [1:0][31:0]      write_offer_command;
  logic [1:0]            read_grant;
  logic [1:0]            write_grant;
  logic [1:0][STEPS-1:0] read_allow;
  logic [1:0][STEPS-1:0] write_allow;
  logic [1:0]            read_pending;
  logic [1:0]            write_pending;
  logic [5:0]            write_count;
  logic [1:0]            read_done_valid;
  logic [1:0][4:0]       read_done_entry;
  logic [1:0]            write_done_valid;
  logic [1:0][4:0]       write_done_entry;
  logic                  read_queue_empty;
  logic                  write_queue_empty;

  logic                  same_line;
  logic                  read_chain_write_found;
  logic [4:0]            read_chain_write_entry;
  logic                  read_chain_write_issued;
  logic                  write_chain_read_found;
  logic [4:0]            write_chain_read_entry;
  logic                  write_chain_read_issued;

  logic                  line_done;
  logic                  read_payload_read;
  logic [4:0]            read_payload_address;
  logic [7:0]            payload_id;
  logic [7:0]            payload_len;
  logic [1:0]            payload_resp;
  logic                  payload_error;
  logic                  payload_first;

  logic [1:0]            release_valid;
  logic [1:0][4:0]       release_entry;
  logic [1:0]            release_burst;
  logic                  write_payload_read;
  logic [4:0]            write_payload_address;
  logic [1:0]            payload_aperture;
  logic [1:0]            payload_marked;
  logic [1:0][3:0]       payload_z;

  // Queue requests
  read_queue #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_read_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .rq_enq_valid       (rq_enq_valid),
    .rq_enq_request     (rq_enq_request),
    .rq_release         (rq_release),
    .lookup_open        (read_lookup_open),
    .lookup_row         (read_lookup_row),
    .lookup_tag         (read_lookup_tag),
    .lookup_tag_valid   (read_lookup_tag_valid),
    .lookup_dirty       (read_lookup_dirty),
    .wq_enq_valid       (wq_enq_valid),
    .wq_enq_request     (wq_enq_request),
    .wq_enq_entry       (wq_enq_entry),
    .same_line_as_write (same_line),
    .chain_write_found  (read_chain_write_found),
    .chain_write_entry  (read_chain_write_entry),
    .chain_write_issued (read_chain_write_issued),
    .other_read_found   (write_chain_read_found),
    .other_read_entry   (write_chain_read_entry),
    .other_read_issued  (write_chain_read_issued),
    .pair_write_found   (read_pair_found),
    .pair_write_entry   (read_pair_entry),
    .pair_write_issued  (read_pair_issued),
    .other_pair_found   (write_pair_found),
    .other_pair_entry   (write_pair_entry),
    .other_pair_issued  (write_pair_issued),
    .issue              (issue),
    .event_key          (event_key),
    .holds_bank         (holds_bank),
    .holds_every_bank   (holds_every_bank),
    .holds_precharge    (holds_precharge),
    .held_bank          (read_held_bank),
    .dirty_valid        (dirty_valid),
    .dirty_bank         (dirty_bank),
    .bank_ready_a       (bank_ready_a),
    .bank_ready_b       (bank_ready_b),
    .allow              (read_allow),
    .grant              (read_grant),
    .offer_valid        (read_offer_valid),
    .offer_data         (read_offer_data),
    .offer_entry        (read_offer_entry),
    .offer_command      (read_offer_command),
    .done_valid         (read_done_valid),
    .done_entry         (read_done_entry),
    .write_done_valid   (write_done_valid),
    .write_done_entry   (write_done_entry),
    .pair_busy          (pair_busy),
    .pair_members       (read_pair_members),
    .pending            (read_pending),
    .empty              (read_queue_empty),
    .line_done          (line_done),
    .payload_read       (read_payload_read),
    .payload_address    (read_payload_address),
    .payload_id         (payload_id),
    .payload_len        (payload_len),
    .payload_resp       (payload_resp),
    .payload_error      (payload_error),
    .payload_first      (payload_first)
  );

  write_queue #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_write_queue (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .wq_alloc_valid     (wq_alloc_valid),
    .wq_alloc_entry     (wq_alloc_entry),
    .wq_alloc_take      (wq_alloc_take),
    .lookup_open        (write_lookup_open),
    .lookup_row         (write_lookup_row),
    .lookup_tag         (write_lookup_tag),
    .lookup_tag_valid   (write_lookup_tag_valid),
    .lookup_dirty       (write_lookup_dirty),
    .wq_enq_valid       (wq_enq_valid),
    .wq_enq_request     (wq_enq_request),
    .wq_enq_entry       (wq_enq_entry),
    .rq_enq_valid       (rq_enq_valid),
    .rq_enq_request     (rq_enq_request),
    .same_line_as_read  (same_line),
    .chain_read_found   (write_chain_read_found),
    .chain_read_entry   (write_chain_read_entry),
    .chain_read_issued  (write_chain_read_issued),
    .other_write_found  (read_chain_write_found),
    .other_write_entry  (read_chain_write_entry),
    .other_write_issued (read_chain_write_issued),
    .pair_read_found    (write_pair_found),
    .pair_read_entry    (write_pair_entry),
    .pair_read_issued   (write_pair_issued),
    .other_pair_found   (read_pair_found),
    .other_pair_entry   (read_pair_entry),
    .other_pair_issued  (read_pair_issued),
    .issue              (issue),
    .event_key          (event_key),
    .holds_bank         (holds_bank),
    .holds_every_bank   (holds_every_bank),
    .holds_precharge    (holds_precharge),
    .held_bank          (write_held_bank),
    .write_marked       (write_marked),
    .dirty_valid        (dirty_valid),
    .dirty_bank         (dirty_bank),
    .bank_ready_a       (bank_ready_a),
    .bank_ready_b       (bank_ready_b),
    .allow              (write_allow),
    .grant              (write_grant),
    .offer_valid        (write_offer_valid),
    .offer_data         (write_offer_data),
    .offer_entry        (write_offer_entry),
    .offer_command      (write_offer_command),
    .done_valid         (write_done_valid),
    .done_entry         (write_done_entry),
    .read_done_valid    (read_done_valid),
    .read_done_entry    (read_done_entry),
    .pair_busy          (pair_busy),
    .pair_members       (write_pair_members),
    .pending            (write_pending),
    .empty              (write_queue_empty),
    .occupied_count     (write_count),
    .release_valid      (release_valid),
    .release_entry      (release_entry),
    .release_burst      (release_burst),
    .payload_read       (write_payload_read),
    .payload_address    (write_payload_address),
    .payload_aperture   (payload_aperture),
    .payload_marked     (payload_marked),
    .payload_z          (payload_z)
  );

  // Schedule commands
  mc_timing_t      timing;
  logic            refresh_enable;
  logic            refresh_eager;
  logic [1:0]      view_slot;
  logic [1:0]      view_write_back;
  logic [1:0][1:0] view_quarter;
  mc_marks_t [1:0] view_marks;
  logic            marks_load;
  logic [4:0]      marks_bank;
  mc_marks_t       marks_bits;
  logic            load_done;
  logic [4:0]      load_done_bank;
  logic            fill_valid;
  logic            fill_sub;
  logic [3:0]      fill_bank;
  logic            fill_slot;
  logic [255:0]    fill_data;
  logic [1:0]      return_done;
  logic            aperture_busy;
  logic [1:0][3:0] dfi_cmd;
  logic [1:0][3:0] dfi_bank;
  logic [1:0][15:0] dfi_row;
  logic [1:0][5:0] dfi_col;
  logic            startup_done;
  logic [1:0]      refresh_issued;

  bank_scheduler #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_bank_scheduler (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .timing                 (timing),
    .refresh_enable         (refresh_enable),
    .refresh_eager          (refresh_eager),
    .dfi_init_complete      (dfi_init_complete),
    .rq_enq_valid           (rq_enq_valid),
    .rq_enq_request         (rq_enq_request),
    .wq_enq_valid           (wq_enq_valid),
    .wq_enq_request         (wq_enq_request),
    .read_lookup_open       (read_lookup_open),
    .read_lookup_row        (read_lookup_row),
    .read_lookup_tag        (read_lookup_tag),
    .read_lookup_tag_valid  (read_lookup_tag_valid),
    .read_lookup_dirty      (read_lookup_dirty),
    .write_lookup_open      (write_lookup_open),
    .write_lookup_row       (write_lookup_row),
    .write_lookup_tag       (write_lookup_tag),
    .write_lookup_tag_valid (write_lookup_tag_valid),
    .write_lookup_dirty     (write_lookup_dirty),
    .read_offer_valid       (read_offer_valid),
    .read_offer_data        (read_offer_data),
    .read_offer_entry       (read_offer_entry),
    .read_offer_command     (read_offer_command),
    .write_offer_valid      (write_offer_valid),
    .write_offer_data       (write_offer_data),
    .write_offer_entry      (write_offer_entry),
    .write_offer_command    (write_offer_command),
    .read_grant             (read_grant),
    .write_grant            (write_grant),
    .read_allow             (read_allow),
    .write_allow            (write_allow),
    .read_pending           (read_pending),
    .write_pending          (write_pending),
    .write_count            (write_count),
    .bank_ready_a           (bank_ready_a),
    .bank_ready_b           (bank_ready_b),
    .read_pair_members      (read_pair_members),
    .write_pair_members     (write_pair_members),
    .pair_busy              (pair_busy),
    .write_marked           (write_marked),
    .view_slot              (view_slot),
    .view_write_back        (view_write_back),
    .view_quarter           (view_quarter),
    .view_marks             (view_marks),
    .dirty_valid            (dirty_valid),
    .dirty_bank             (dirty_bank),
    .marks_load             (marks_load),
    .marks_bank             (marks_bank),
    .marks_bits             (marks_bits),
    .load_done              (load_done),
    .load_done_bank         (load_done_bank),
    .fill_bank              ({fill_sub, fill_bank}),
    .fill_slot              (fill_slot),
    .return_done            (return_done),
    .aperture_busy          (aperture_busy),
    .issue                  (issue),
    .event_key              (event_key),
    .holds_bank             (holds_bank),
    .holds_every_bank       (holds_every_bank),
    .holds_precharge        (holds_precharge),
    .read_held_bank         (read_held_bank),
    .write_held_bank        (write_held_bank),
    .dfi_cmd                (dfi_cmd),
    .dfi_bank               (dfi_bank),
    .dfi_row                (dfi_row),
    .dfi_col                (dfi_col),
    .startup_done           (startup_done),
    .refresh_issued         (refresh_issued)
  );

  assign dfi0_cmd = dfi_cmd[0];
  assign dfi0_bank = dfi_bank[0];
  assign dfi0_row = dfi_row[0];
  assign dfi0_col = dfi_col[0];
  assign dfi1_cmd = dfi_cmd[1];
  assign dfi1_bank = dfi_bank[1];
  assign dfi1_row = dfi_row[1];
  assign dfi1_col = dfi_col[1];

  // Shadow the metadata registers
  logic [255:0]     image;
  logic [1:0][127:0] wrdata;
  logic             aperture_valid;
  logic [4:0]       aperture_entry;
  logic             aperture_burst;

  metadata_shadow u_metadata_shadow (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .timing          (timing),
    .issue           (issue),
    .view_slot       (view_slot),
    .view_write_back (view_write_back),
    .view_quarter    (view_quarter),
    .view_marks      (view_marks),
    .fill_valid      (fill_valid),
    .fill_sub        (fill_sub),
    .fill_bank       (fill_bank),
    .fill_slot       (fill_slot),
    .fill_data       (fill_data),
    .marks_load      (marks_load),
    .marks_bank      (marks_bank),
    .marks_bits      (marks_bits),
    .load_done       (load_done),
    .load_done_bank  (load_done_bank),
    .image           (image),
    .write_data      (wrdata),
    .aperture_valid  (aperture_valid),
    .aperture_entry  (aperture_entry),
    .aperture_burst  (aperture_burst)
  );

  // Send write data
  logic [1:0][15:0] wrdata_mask;
  logic [1:0][7:0]  wrmeta;
  logic [1:0][7:0]  wrmeta_mask;
  logic [1:0]       wrdata_en;

  write_datapath u_write_datapath (
    .clk              (clk),
    .reset            (reset),
    .timing           (timing),
    .wbuf_write       (wbuf_write),
    .wbuf_address     (wbuf_address),
    .wbuf_data        (wbuf_data),
    .wbuf_strobe      (wbuf_strobe),
    .issue            (issue),
    .payload_read     (write_payload_read),
    .payload_address  (write_payload_address),
    .payload_aperture (payload_aperture),
    .payload_marked   (payload_marked),
    .payload_z        (payload_z),
    .image            (image),
    .release_valid    (release_valid),
    .release_entry    (release_entry),
    .release_burst    (release_burst),
    .wrdata           (wrdata),
    .wrdata_mask      (wrdata_mask),
    .wrmeta           (wrmeta),
    .wrmeta_mask      (wrmeta_mask),
    .wrdata_en        (wrdata_en)
  );

  assign dfi0_wrdata = wrdata[0];
  assign dfi0_wrdata_mask = wrdata_mask[0];
  assign dfi0_wrmeta = wrmeta[0];
  assign dfi0_wrmeta_mask = wrmeta_mask[0];
  assign dfi0_wrdata_en = wrdata_en[0];
  assign dfi1_wrdata = wrdata[1];
  assign dfi1_wrdata_mask = wrdata_mask[1];
  assign dfi1_wrmeta = wrmeta[1];
  assign dfi1_wrmeta_mask = wrmeta_mask[1];
  assign dfi1_wrdata_en = wrdata_en[1];

  // Return read data
  logic [1:0] zero_burst;

  read_datapath #(
    .QUEUE_LINES (QUEUE_LINES)
  ) u_read_datapath (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (port_reset),
    .scan_en         (scan_en),
    .rddata          ({dfi1_rddata, dfi0_rddata}),
    .rdmeta          ({dfi1_rdmeta, dfi0_rdmeta}),
    .rddata_valid    ({dfi1_rddata_valid, dfi0_rddata_valid}),
    .issue           (issue),
    .fill_valid      (fill_valid),
    .fill_sub        (fill_sub),
    .fill_bank       (fill_bank),
    .fill_data       (fill_data),
    .aperture_valid  (aperture_valid),
    .aperture_entry  (aperture_entry),
    .aperture_burst  (aperture_burst),
    .aperture_data   (image),
    .aperture_busy   (aperture_busy),
    .return_done     (return_done),
    .zero_burst      (zero_burst),
    .rq_enq_valid    (rq_enq_valid),
    .line_done       (line_done),
    .payload_read    (read_payload_read),
    .payload_address (read_payload_address),
    .payload_id      (payload_id),
    .payload_len     (payload_len),
    .payload_resp    (payload_resp),
    .payload_error   (payload_error),
    .payload_first   (payload_first),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready)
  );

  // Serve the register port
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_address;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_port_reset (reg_port_reset),
    .clk            (clk),
    .reset          (reset),
    .rst_n_pin      (rst_n),
    .scan_mode      (scan_mode),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  // Count events
  mc_events_t events;

  for (genvar side = 0; side < 2; side++) begin : g_events
    assign events.read_burst[side] = issue[side].command == CMD_RD;
    assign events.write_burst[side] = issue[side].command == CMD_WR;
    assign events.zero_burst[side] = zero_burst[side];
    assign events.metadata_command[side] = issue[side].command == CMD_MRL
                                        || issue[side].command == CMD_MRW
                                        || issue[side].command == CMD_MWR;
    assign events.refresh[side] = refresh_issued[side];
  end

  assign events.error_read = error_read;
  assign events.error_write = error_write;

  config_registers u_config_registers (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .timing            (timing),
    .refresh_enable    (refresh_enable),
    .refresh_eager     (refresh_eager),
    .dfi_init_complete (dfi_init_complete),
    .read_queue_empty  (read_queue_empty),
    .write_queue_empty (write_queue_empty),
    .startup_done      (startup_done),
    .events            (events)
  );

endmodule
