// ============================================================================
// ring_node.sv - register ring node and configuration registers
// ============================================================================

module ring_node (
  input  logic                                  ring_clk,
  input  logic                                  ring_rst_n,
  input  logic                                  scan_en,
  input  logic [7:0]                            ring_in_data,
  input  logic                                  ring_in_valid,
  output logic [7:0]                            ring_out_data,
  output logic                                  ring_out_valid,
  output sync_refiner_pkg::cell_set_t [2:0]     ring_sets,
  output logic [2:0]                            commit_pulse,
  output logic [2:0]                            set_written,
  input  logic [2:0]                            committed,
  input  logic [2:0]                            queued,
  input  logic                                  clk_domain_ready,
  input  sync_refiner_pkg::cell_status_t [2:0]  ring_status
);

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;
  localparam logic [1:0] OP_DONE  = 2'b11;

  localparam logic [7:0] ADDRESS_COMMIT    = 8'h60;
  localparam logic [7:0] ADDRESS_COMMITTED = 8'h61;
  localparam logic [7:0] ADDRESS_IDENT     = 8'h62;
  localparam logic [7:0] ADDRESS_CLK_STATE = 8'h63;
  localparam logic [7:0] IDENT             = 8'hB5;

  localparam logic [4:0] SET_REGISTERS = 5'd24;

  // ==========================================================================
  // Frame position
  // ==========================================================================

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_ADDRESS,
    EXPECT_DATA
  } position_t;

  position_t  position;
  logic [1:0] frame_op;
  logic       frame_here;
  logic [7:0] frame_address;

  logic [1:0] header_op;
  logic [5:0] header_hop;
  logic       header_acts;
  logic [7:0] header_out;
  logic       data_acts;

  assign header_op   = ring_in_data[7:6];
  assign header_hop  = ring_in_data[5:0];
  assign header_acts = (header_op == OP_WRITE) | (header_op == OP_READ);

  // Header as forwarded
  always_comb begin
    if (!header_acts) begin
      header_out = ring_in_data;
    end else if (header_hop == 6'd0) begin
      header_out = {OP_DONE, header_hop};
    end else begin
      header_out = {header_op, header_hop - 6'd1};
    end
  end

  assign data_acts = ring_in_valid & (position == EXPECT_DATA) & frame_here;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      position      <= EXPECT_HEADER;
      frame_op      <= '0;
      frame_here    <= 1'b0;
      frame_address <= '0;
    end else if (!ring_in_valid) begin
      position <= EXPECT_HEADER;
    end else begin
      case (position)
        EXPECT_HEADER: begin
          position   <= EXPECT_ADDRESS;
          frame_op   <= header_op;
          frame_here <= header_acts & (header_hop == 6'd0);
        end
        EXPECT_ADDRESS: begin
          position      <= EXPECT_DATA;
          frame_address <= ring_in_data;
        end
        default: begin
          position <= EXPECT_HEADER;
        end
      endcase
    end
  end

  // ==========================================================================
  // Forwarding, two cycles
  // ==========================================================================

  logic       forward_valid;
  logic [7:0] forward_data;
  logic       forward_read;
  logic [7:0] read_value;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      forward_valid  <= 1'b0;
      forward_data   <= '0;
      forward_read   <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else begin
      forward_valid  <= ring_in_valid;
      forward_data   <= (position == EXPECT_HEADER) ? header_out : ring_in_data;
      forward_read   <= data_acts & (frame_op == OP_READ);
      ring_out_valid <= forward_valid;
      ring_out_data  <= forward_read ? read_value : forward_data;
    end
  end

  // ==========================================================================
  // Write request
  // ==========================================================================

  logic       write_pending;
  logic [7:0] write_address;
  logic [7:0] write_data;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_pending <= 1'b0;
      write_address <= '0;
      write_data    <= '0;
    end else begin
      write_pending <= data_acts & (frame_op == OP_WRITE);
      if (data_acts) begin
        write_address <= frame_address;
        write_data    <= ring_in_data;
      end
    end
  end

  logic [2:0] set_write;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      set_write[c] = write_pending
                   & (write_address[7:5] == 3'(c))
                   & (write_address[4:0] < SET_REGISTERS);
    end
  end

  assign set_written  = set_write;
  assign commit_pulse = (write_pending && (write_address == ADDRESS_COMMIT)) ? write_data[2:0] : 3'd0;

  // ==========================================================================
  // Configuration sets, one clock gate per cell
  // ==========================================================================

  for (genvar c = 0; c < 3; c++) begin : gen_set
    logic                        set_clk;
    sync_refiner_pkg::cell_set_t set_value;

    clock_gate u_gate (
      .clk         (ring_clk),
      .enable      (set_write[c]),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk or negedge ring_rst_n) begin
      if (!ring_rst_n) begin
        set_value <= '0;
      end else if (set_write[c]) begin
        case (write_address[4:0])
          5'h00: set_value.enable       <= write_data[0];
          5'h01: set_value.nid[7:0]     <= write_data;
          5'h02: set_value.nid[9:8]     <= write_data[1:0];
          5'h03: set_value.tc0[7:0]     <= write_data;
          5'h04: set_value.tc0[15:8]    <= write_data;
          5'h05: set_value.fc0[7:0]     <= write_data;
          5'h06: set_value.fc0[15:8]    <= write_data;
          5'h07: set_value.th0[7:0]     <= write_data;
          5'h08: set_value.th0[15:8]    <= write_data;
          5'h09: set_value.fh0[7:0]     <= write_data;
          5'h0A: set_value.fh0[15:8]    <= write_data;
          5'h0B: set_value.levels       <= write_data[2:0];
          5'h0C: set_value.thresh[7:0]  <= write_data;
          5'h0D: set_value.thresh[15:8] <= write_data;
          5'h0E: set_value.da[7:0]      <= write_data;
          5'h0F: set_value.da[15:8]     <= write_data;
          5'h10: set_value.dr[7:0]      <= write_data;
          5'h11: set_value.dr[15:8]     <= write_data;
          5'h12: set_value.sa[7:0]      <= write_data;
          5'h13: set_value.sa[15:8]     <= write_data;
          5'h14: set_value.sr[7:0]      <= write_data;
          5'h15: set_value.sr[15:8]     <= write_data;
          5'h16: set_value.nref[7:0]    <= write_data;
          5'h17: set_value.nref[11:8]   <= write_data[3:0];
          default: ;
        endcase
      end
    end

    assign ring_sets[c] = set_value;
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  function automatic logic [7:0] set_byte(input sync_refiner_pkg::cell_set_t set, input logic [4:0] offset);
    case (offset)
      5'h00:   return {7'd0, set.enable};
      5'h01:   return set.nid[7:0];
      5'h02:   return {6'd0, set.nid[9:8]};
      5'h03:   return set.tc0[7:0];
      5'h04:   return set.tc0[15:8];
      5'h05:   return set.fc0[7:0];
      5'h06:   return set.fc0[15:8];
      5'h07:   return set.th0[7:0];
      5'h08:   return set.th0[15:8];
      5'h09:   return set.fh0[7:0];
      5'h0A:   return set.fh0[15:8];
      5'h0B:   return {5'd0, set.levels};
      5'h0C:   return set.thresh[7:0];
      5'h0D:   return set.thresh[15:8];
      5'h0E:   return set.da[7:0];
      5'h0F:   return set.da[15:8];
      5'h10:   return set.dr[7:0];
      5'h11:   return set.dr[15:8];
      5'h12:   return set.sa[7:0];
      5'h13:   return set.sa[15:8];
      5'h14:   return set.sr[7:0];
      5'h15:   return set.sr[15:8];
      5'h16:   return set.nref[7:0];
      5'h17:   return {4'd0, set.nref[11:8]};
      default: return 8'd0;
    endcase
  endfunction

  function automatic logic [7:0] status_byte(input sync_refiner_pkg::cell_status_t status, input logic [2:0] offset);
    case (offset)
      3'd0:    return {1'b0, status.overrun, status.level, status.lock, status.tracking, status.enabled};
      3'd1:    return status.tc[7:0];
      3'd2:    return status.tc[15:8];
      3'd3:    return status.fc[7:0];
      3'd4:    return status.fc[15:8];
      3'd5:    return {3'd0, status.vote};
      default: return 8'd0;
    endcase
  endfunction

  // Status of cell c at 0x70 + 8c, so 0x70, 0x78 and 0x80
  always_comb begin
    read_value = 8'd0;
    case (frame_address)
      ADDRESS_COMMITTED: read_value = {1'b0, queued, 1'b0, committed};
      ADDRESS_IDENT:     read_value = IDENT;
      ADDRESS_CLK_STATE: read_value = {7'd0, clk_domain_ready};
      default: begin
        for (int c = 0; c < 3; c++) begin
          if (frame_address[7:5] == 3'(c)) begin
            read_value = set_byte(ring_sets[c], frame_address[4:0]);
          end
          if (frame_address[7:3] == 5'(5'h0E + c)) begin
            read_value = status_byte(ring_status[c], frame_address[2:0]);
          end
        end
      end
    endcase
  end

endmodule
