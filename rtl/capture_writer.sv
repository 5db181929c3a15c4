// ============================================================================
// capture_writer.sv - DMRS element capture and block rescaling
// ============================================================================

module capture_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [31:0]      fft_tdata,
  input  logic             fft_tvalid,
  input  logic             fft_tlast,
  input  logic [15:0]      fft_tuser,
  output logic             fft_tready,
  input  logic [2:0]       cell_enable,
  input  logic [2:0][1:0]  cell_offset,
  input  logic [2:0]       identity_change,
  output logic             elem_write,
  output logic [3:0]       elem_bank,
  output logic [8:0]       elem_address,
  output logic [31:0]      elem_data,
  output logic             rewrite_enable,
  output logic             rewrite_write,
  output logic [3:0]       rewrite_bank,
  output logic [8:0]       rewrite_address,
  output logic [31:0]      rewrite_data,
  input  logic [31:0]      rewrite_read_data,
  output logic [3:0]       write_bank,
  output logic             burst_switch,
  output logic             rewrite_busy,
  output logic [3:0]       rewrite_busy_bank,
  output logic             block_valid,
  output logic [1:0]       block_cell,
  output logic [3:0]       block_bank,
  output logic             block_clear,
  output logic [1:0]       clear_cell,
  output logic [3:0]       clear_bank
);

  import sync_refiner_pkg::*;

  // Cycles from a read on the rewrite port to its data
  localparam int READ_LATENCY = 4;
  localparam int BUFFER_DEPTH = 8;

  localparam logic [7:0] LAST_SUBCARRIER = 8'd239;
  localparam logic [7:0] EDGE_LOW        = 8'd48;
  localparam logic [7:0] EDGE_HIGH       = 8'd192;
  localparam logic [7:0] BLOCK_ELEMENTS  = 8'(ELEMENTS);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        beat_valid;
  logic [31:0] beat_data;
  logic        beat_last;
  logic [15:0] beat_user;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_tready <= 1'b0;
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
      beat_user  <= '0;
    end else begin
      fft_tready <= 1'b1;
      beat_valid <= fft_tvalid & fft_tready;
      beat_last  <= fft_tlast;
      beat_user  <= fft_tuser;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= fft_tdata;
  end

  // ==========================================================================
  // Beat decode
  // ==========================================================================

  logic [1:0]  beat_cell;
  logic [1:0]  beat_symbol;
  logic [11:0] beat_burst;
  logic        pbch;

  assign beat_cell   = beat_user[1:0];
  assign beat_symbol = beat_user[3:2];
  assign beat_burst  = beat_user[15:4];
  assign pbch        = beat_valid & (beat_cell != 2'd3) & (beat_symbol != 2'd3);

  // Burst and bank ring
  logic        burst_known;
  logic [11:0] current_burst;
  logic [3:0]  bank;
  logic [3:0]  next_bank;
  logic        new_burst;
  logic [3:0]  beat_bank;

  assign new_burst = pbch & burst_known & (beat_burst != current_burst);
  assign next_bank = (bank == 4'(BANKS - 1)) ? 4'd0 : bank + 4'd1;
  assign beat_bank = new_burst ? next_bank : bank;

  // Subcarrier position within the symbol
  logic [7:0] subcarrier;
  logic       symbol_start;
  logic       last_position;

  assign symbol_start  = (subcarrier == 8'd0);
  assign last_position = (subcarrier == LAST_SUBCARRIER);

  // ==========================================================================
  // Block tracking
  // ==========================================================================

  logic       block_active;
  logic [1:0] active_cell;
  logic [1:0] active_symbol;
  logic [1:0] active_offset;
  logic       active_stale;
  logic [8:0] active_address;
  logic [3:0] active_peak;

  logic       expected_symbol;
  logic       continues;
  logic       starts;
  logic       completes;
  logic [1:0] offset_now;
  logic       in_edges;
  logic       element;
  logic [8:0] cell_base;
  logic [8:0] element_address;
  logic [3:0] element_peak;
  logic [3:0] block_peak;

  assign expected_symbol = symbol_start ? (beat_symbol == active_symbol + 2'd1)
                                        : (beat_symbol == active_symbol);

  assign continues = pbch & block_active & ~new_burst
                   & (beat_cell == active_cell)
                   & expected_symbol
                   & (beat_last == last_position);

  // Cell 3 carries no PBCH, so its state reads as disabled
  logic [3:0]      enable_of_cell;
  logic [3:0][1:0] offset_of_cell;
  logic [3:0]      change_of_cell;

  assign enable_of_cell = {1'b0, cell_enable};
  assign offset_of_cell = {2'b00, cell_offset};
  assign change_of_cell = {1'b0, identity_change};

  assign starts = pbch & symbol_start & ~beat_last
                & (beat_symbol == 2'd0)
                & enable_of_cell[beat_cell];

  assign completes = continues & beat_last & (beat_symbol == 2'd2);

  // Element selection
  assign offset_now = starts ? offset_of_cell[beat_cell] : active_offset;
  assign in_edges   = (subcarrier < EDGE_LOW) | (subcarrier >= EDGE_HIGH);
  assign element    = (continues | starts)
                    & (subcarrier[1:0] == offset_now)
                    & ((beat_symbol != 2'd1) | in_edges);

  always_comb begin
    case (beat_cell)
      2'd1:    cell_base = 9'(ELEMENTS);
      2'd2:    cell_base = 9'(2 * ELEMENTS);
      default: cell_base = 9'd0;
    endcase
  end

  assign element_address = starts ? cell_base : active_address;

  // Peak bits 14:11 of the one's-complement magnitudes
  assign element_peak = (beat_data[30:27] ^ {4{beat_data[31]}})
                      | (beat_data[14:11] ^ {4{beat_data[15]}});
  assign block_peak   = (starts ? 4'd0 : active_peak) | (element ? element_peak : 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_known       <= 1'b0;
      current_burst     <= '0;
      bank              <= 4'(BANKS - 1);
      subcarrier        <= '0;
      block_active      <= 1'b0;
      active_cell       <= '0;
      active_symbol     <= '0;
      active_offset     <= '0;
      active_address    <= '0;
      active_peak       <= '0;
    end else if (pbch) begin
      burst_known   <= 1'b1;
      current_burst <= beat_burst;
      bank          <= beat_bank;

      if (beat_last) begin
        subcarrier <= '0;
      end else if (subcarrier != 8'hFF) begin
        subcarrier <= subcarrier + 8'd1;
      end

      if (starts) begin
        block_active      <= 1'b1;
        active_cell       <= beat_cell;
        active_symbol     <= 2'd0;
        active_offset     <= offset_of_cell[beat_cell];
      end else if (continues) begin
        block_active  <= ~completes;
        active_symbol <= beat_symbol;
      end else begin
        block_active <= 1'b0;
      end

      if (element) begin
        active_address <= element_address + 9'd1;
      end else if (starts) begin
        active_address <= cell_base;
      end
      active_peak <= block_peak;
    end
  end

  // A change in the cycle of the first beat is already in the cell's offset,
  // so only later changes make the block stale
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stale <= 1'b0;
    end else if (starts) begin
      active_stale <= 1'b0;
    end else if (change_of_cell[active_cell]) begin
      active_stale <= 1'b1;
    end
  end

  // The first beat of a block clears its cell's flag in the bank it goes to
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_clear <= 1'b0;
      clear_cell  <= '0;
      clear_bank  <= '0;
    end else begin
      block_clear <= starts;
      if (starts) begin
        clear_cell <= beat_cell;
        clear_bank <= beat_bank;
      end
    end
  end

  // ==========================================================================
  // Element writes
  // ==========================================================================

  // One register stage ahead of the port lets the rewrite see a write coming
  logic        element_pending;
  logic [3:0]  pending_bank;
  logic [8:0]  pending_address;
  logic [31:0] pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element_pending <= 1'b0;
      elem_write      <= 1'b0;
      burst_switch    <= 1'b0;
      write_bank      <= 4'(BANKS - 1);
    end else begin
      element_pending <= element;
      elem_write      <= element_pending;
      burst_switch    <= new_burst;
      write_bank      <= pending_bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_bank <= 4'(BANKS - 1);
      elem_bank    <= 4'(BANKS - 1);
    end else begin
      pending_bank <= beat_bank;
      elem_bank    <= pending_bank;
    end
  end

  always_ff @(posedge clk) begin
    pending_address <= element_address;
    pending_data    <= beat_data;
    elem_address    <= pending_address;
    elem_data       <= pending_data;
  end

  // ==========================================================================
  // Rewrite start
  // ==========================================================================

  logic [2:0] exponent_now;

  always_comb begin
    if (block_peak[3]) begin
      exponent_now = 3'd4;
    end else if (block_peak[2]) begin
      exponent_now = 3'd3;
    end else if (block_peak[1]) begin
      exponent_now = 3'd2;
    end else if (block_peak[0]) begin
      exponent_now = 3'd1;
    end else begin
      exponent_now = 3'd0;
    end
  end

  logic        rewrite_done;
  logic        rewrite_abort;
  logic        rewrite_stale;
  logic [1:0]  rewrite_cell;
  logic [2:0]  rewrite_exponent;
  logic [11:0] rewrite_burst;
  logic [8:0]  rewrite_base;

  // A rewrite stops, and sets no flag, when its bank becomes the write bank
  // again or a later block of its cell starts in that bank
  assign rewrite_abort = rewrite_busy
                       & ((new_burst & (next_bank == rewrite_bank))
                        | (starts & (beat_cell == rewrite_cell) & (beat_bank == rewrite_bank)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_busy     <= 1'b0;
      rewrite_stale    <= 1'b0;
      rewrite_bank     <= '0;
      rewrite_cell     <= '0;
      rewrite_exponent <= '0;
      rewrite_burst    <= '0;
      rewrite_base     <= '0;
    end else if (completes) begin
      rewrite_busy     <= 1'b1;
      rewrite_stale    <= active_stale | change_of_cell[active_cell];
      rewrite_bank     <= bank;
      rewrite_cell     <= active_cell;
      rewrite_exponent <= exponent_now;
      rewrite_burst    <= current_burst;
      rewrite_base     <= cell_base;
    end else begin
      if (change_of_cell[rewrite_cell]) begin
        rewrite_stale <= 1'b1;
      end
      if (rewrite_done || rewrite_abort) begin
        rewrite_busy <= 1'b0;
      end
    end
  end

  assign rewrite_busy_bank = rewrite_bank;

  // ==========================================================================
  // Rewrite engine
  // ==========================================================================

  logic [7:0] read_count;
  logic [7:0] arrival_count;
  logic [7:0] write_count;
  logic       metadata_written;
  logic [READ_LATENCY-1:0] read_delay;

  logic       slot_free;
  logic       buffer_ready;
  logic       do_write;
  logic       do_read;
  logic       do_metadata;
  logic [7:0] outstanding;

  logic [BUFFER_DEPTH-1:0][23:0] rescaled;
  logic [11:0] mantissa_i;
  logic [11:0] mantissa_q;

  assign outstanding  = read_count - write_count;
  assign slot_free    = ~element_pending | (pending_bank != rewrite_bank);
  assign buffer_ready = (arrival_count != write_count);

  assign do_write    = rewrite_busy & slot_free & buffer_ready;
  assign do_read     = rewrite_busy & slot_free & ~buffer_ready
                     & (read_count != BLOCK_ELEMENTS)
                     & (outstanding < 8'(BUFFER_DEPTH));
  assign do_metadata = rewrite_busy & slot_free & ~metadata_written
                     & (write_count == BLOCK_ELEMENTS);

  // Mantissas on arrival, which fit twelve bits under the block exponent
  function automatic logic [11:0] mantissa(input logic [15:0] value, input logic [2:0] exponent);
    case (exponent)
      3'd1:    return value[12:1];
      3'd2:    return value[13:2];
      3'd3:    return value[14:3];
      3'd4:    return value[15:4];
      default: return value[11:0];
    endcase
  endfunction

  assign mantissa_i = mantissa(rewrite_read_data[31:16], rewrite_exponent);
  assign mantissa_q = mantissa(rewrite_read_data[15:0], rewrite_exponent);

  for (genvar k = 0; k < BUFFER_DEPTH; k++) begin : gen_rescaled
    logic        rescaled_load;
    logic        rescaled_clk;
    logic [23:0] entry;

    assign rescaled_load = read_delay[READ_LATENCY-1] & (arrival_count[2:0] == 3'(k));

    clock_gate u_rescaled_gate (
      .clk         (clk),
      .enable      (rescaled_load),
      .test_enable (scan_en),
      .gated_clk   (rescaled_clk)
    );

    always_ff @(posedge rescaled_clk) begin
      entry <= {mantissa_i, mantissa_q};
    end

    assign rescaled[k] = entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count       <= '0;
      arrival_count    <= '0;
      write_count      <= '0;
      metadata_written <= 1'b0;
      read_delay       <= '0;
      rewrite_done     <= 1'b0;
    end else begin
      read_delay   <= {read_delay[READ_LATENCY-2:0], rewrite_enable & ~rewrite_write};
      rewrite_done <= do_metadata & ~rewrite_abort;

      if (completes) begin
        read_count       <= '0;
        arrival_count    <= '0;
        write_count      <= '0;
        metadata_written <= 1'b0;
      end else begin
        if (do_read) begin
          read_count <= read_count + 8'd1;
        end
        if (read_delay[READ_LATENCY-1]) begin
          arrival_count <= arrival_count + 8'd1;
        end
        if (do_write) begin
          write_count <= write_count + 8'd1;
        end
        if (do_metadata) begin
          metadata_written <= 1'b1;
        end
      end
    end
  end

  // Rewrite port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rewrite_enable <= 1'b0;
      rewrite_write  <= 1'b0;
    end else begin
      rewrite_enable <= do_read | do_write | do_metadata;
      rewrite_write  <= do_write | do_metadata;
    end
  end

  always_ff @(posedge clk) begin
    if (do_metadata) begin
      rewrite_address <= 9'(META_BASE) + 9'(rewrite_cell);
      rewrite_data    <= {17'd0, rewrite_burst, rewrite_exponent};
    end else if (do_write) begin
      rewrite_address <= rewrite_base + 9'(write_count);
      rewrite_data    <= {8'd0, rescaled[write_count[2:0]]};
    end else begin
      rewrite_address <= rewrite_base + 9'(read_count);
      rewrite_data    <= '0;
    end
  end

  // ==========================================================================
  // Block valid
  // ==========================================================================

  // Checked in the cycle after the metadata write, against the live cell
  // state. A stop in that cycle still counts, because the bank array learns
  // of the new write bank a cycle after this unit.
  assign block_valid = rewrite_done
                     & ~rewrite_abort
                     & enable_of_cell[rewrite_cell]
                     & ~rewrite_stale
                     & ~change_of_cell[rewrite_cell];
  assign block_cell  = rewrite_cell;
  assign block_bank  = rewrite_bank;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A block takes 720 beats and its rewrite at most 432 cycles
  always_ff @(posedge clk) begin
    if (completes) begin
      assert (!rewrite_busy)
        else $error("capture_writer: block completed during a rewrite");
    end
  end

endmodule
