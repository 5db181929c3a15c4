// ============================================================================
// config_sync.sv - configuration and status handshakes between clocks
// ============================================================================

// Each reset is also sampled as data by the other domain's synchronizer
/* verilator lint_off SYNCASYNCNET */
module config_sync (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
/* verilator lint_on SYNCASYNCNET */
  input  logic                                  scan_en,
  input  sync_refiner_pkg::cell_set_t [2:0]     ring_sets,
  input  logic [2:0]                            commit_pulse,
  input  logic [2:0]                            set_written,
  output logic [2:0]                            committed,
  output logic [2:0]                            queued,
  output logic                                  clk_domain_ready,
  output sync_refiner_pkg::cell_status_t [2:0]  ring_status,
  output logic                                  cfg_valid,
  output logic [1:0]                            cfg_cell,
  output sync_refiner_pkg::cell_set_t           cfg_set,
  input  logic                                  cfg_apply,
  input  sync_refiner_pkg::cell_status_t [2:0]  status
);

  // ==========================================================================
  // Foreign reset synchronizers
  // ==========================================================================

  logic clk_ready_ring;
  logic ring_ready_clk;

  sync_2ff u_clk_reset_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (rst_n),
    .sync_out (clk_ready_ring)
  );

  sync_2ff u_ring_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (ring_rst_n),
    .sync_out (ring_ready_clk)
  );

  assign clk_domain_ready = clk_ready_ring;

  // ==========================================================================
  // Ring side: commit marks and queue
  // ==========================================================================

  logic       clk_ready_last;
  logic       resend;
  logic [2:0] candidates;
  logic [2:0] start_select;
  logic [1:0] start_cell;
  logic       start;
  logic       transfer_active;
  logic       request;
  logic       acknowledge_ring;

  // Cells whose sets are still committed go again after a clk reset
  assign resend = clk_ready_ring & ~clk_ready_last;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      clk_ready_last <= 1'b0;
      committed      <= '0;
      queued         <= '0;
    end else begin
      clk_ready_last <= clk_ready_ring;
      committed      <= (committed | commit_pulse) & ~set_written;
      queued         <= ((queued & ~start_select) | commit_pulse | (resend ? committed : 3'd0)) & ~set_written;
    end
  end

  // ==========================================================================
  // Ring side: transfer engine
  // ==========================================================================

  assign candidates = queued & committed;

  always_comb begin
    start_select = '0;
    start_cell   = '0;
    if (candidates[0]) begin
      start_select = 3'b001;
      start_cell   = 2'd0;
    end else if (candidates[1]) begin
      start_select = 3'b010;
      start_cell   = 2'd1;
    end else if (candidates[2]) begin
      start_select = 3'b100;
      start_cell   = 2'd2;
    end
    if (!start) begin
      start_select = '0;
    end
  end

  assign start = ~transfer_active & clk_ready_ring & (request == acknowledge_ring) & (|candidates);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      transfer_active <= 1'b0;
      request         <= 1'b0;
    end else if (!clk_ready_ring) begin
      transfer_active <= 1'b0;
      request         <= 1'b0;
    end else if (start) begin
      transfer_active <= 1'b1;
      request         <= ~request;
    end else if (transfer_active && (request == acknowledge_ring)) begin
      transfer_active <= 1'b0;
    end
  end

  // Held set, loaded only at a transfer start. The gate is the only enable
  // of the gated registers below.
  logic                        hold_clk;
  sync_refiner_pkg::cell_set_t hold_set;
  logic [1:0]                  hold_cell;

  clock_gate u_hold_gate (
    .clk         (ring_clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // Start cell, selected without an index past cell 2
  always_ff @(posedge hold_clk) begin
    unique case (start_cell)
      2'd0    : hold_set <= ring_sets[0];
      2'd1    : hold_set <= ring_sets[1];
      default : hold_set <= ring_sets[2];
    endcase
    hold_cell <= start_cell;
  end

  // ==========================================================================
  // Clk side: set receiver
  // ==========================================================================

  logic request_sync;
  logic request_third;
  logic acknowledge;
  logic acknowledge_owed;
  logic copy;

  sync_2ff u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The third flop keeps a ring reset's clear ahead of any copy it caused
  assign copy = ring_ready_clk & (request_third != acknowledge) & ~cfg_valid & ~acknowledge_owed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_third    <= 1'b0;
      acknowledge      <= 1'b0;
      acknowledge_owed <= 1'b0;
    end else if (!ring_ready_clk) begin
      request_third    <= 1'b0;
      acknowledge      <= 1'b0;
      acknowledge_owed <= 1'b0;
    end else begin
      request_third <= request_sync;
      if (copy) begin
        acknowledge_owed <= 1'b1;
      end else if (cfg_apply && acknowledge_owed) begin
        acknowledge      <= ~acknowledge;
        acknowledge_owed <= 1'b0;
      end
    end
  end

  // A set copied before a ring reset is still applied, but not acknowledged
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else if (copy) begin
      cfg_valid <= 1'b1;
    end else if (cfg_apply) begin
      cfg_valid <= 1'b0;
    end
  end

  logic cfg_clk;

  clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_set  <= hold_set;
    cfg_cell <= hold_cell;
  end

  sync_2ff u_acknowledge_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_ring)
  );

  // ==========================================================================
  // Clk side: status sender
  // ==========================================================================

  logic                                 status_request;
  logic                                 status_acknowledge_clk;
  logic                                 snapshot;
  logic                                 status_clk;
  sync_refiner_pkg::cell_status_t [2:0] status_hold;

  assign snapshot = ring_ready_clk & (status_acknowledge_clk == status_request);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (!ring_ready_clk) begin
      status_request <= 1'b0;
    end else if (snapshot) begin
      status_request <= ~status_request;
    end
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_hold <= status;
  end

  // ==========================================================================
  // Ring side: status receiver
  // ==========================================================================

  logic status_request_sync;
  logic status_request_third;
  logic status_acknowledge;
  logic status_copy;
  logic status_load;
  logic ring_status_clk;

  sync_2ff u_status_request_sync (
    .clk      (ring_clk),
    .rst_n    (ring_rst_n),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  assign status_copy = clk_ready_ring & (status_request_third != status_acknowledge);
  assign status_load = status_copy | ~clk_ready_ring;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      status_request_third <= 1'b0;
      status_acknowledge   <= 1'b0;
    end else if (!clk_ready_ring) begin
      status_request_third <= 1'b0;
      status_acknowledge   <= 1'b0;
    end else begin
      status_request_third <= status_request_sync;
      if (status_copy) begin
        status_acknowledge <= status_request_third;
      end
    end
  end

  clock_gate u_ring_status_gate (
    .clk         (ring_clk),
    .enable      (status_load),
    .test_enable (scan_en),
    .gated_clk   (ring_status_clk)
  );

  // Status reads 0 again once the clk domain is seen in reset
  always_ff @(posedge ring_status_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_status <= '0;
    end else begin
      ring_status <= clk_ready_ring ? status_hold : '0;
    end
  end

  sync_2ff u_status_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (status_acknowledge),
    .sync_out (status_acknowledge_clk)
  );

endmodule
