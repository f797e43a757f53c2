// =============================================================================
// spi_regs.sv : SPI slave and configuration registers
// =============================================================================

module spi_regs
  import nufenen_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cs_n,
  input  logic         test_mode,
  input  logic         mosi,
  output logic         miso,

  output logic [1:0]   control,
  output logic [8:0]   latency,
  output logic [3:0]   pixel_cap,
  output logic [3:0]   strip_cap,
  output logic [27:0]  err_inj,
  output logic [119:0] pixel_mask,
  output logic [119:0] strip_mask,

  output logic         cfg_toggle,
  output logic         bist_toggle,
  output logic         clear_toggle,
  output logic         arm_toggle,

  output logic         snap_req_toggle,
  input  logic         snap_ack_toggle,
  input  logic [383:0] snap_data
);

  // ---------------------------------------------------------------------------
  // Frame shifter
  // ---------------------------------------------------------------------------
  // Raising cs_n clears the shifter at once. sclk is stopped between frames,
  // so nothing else could bring it back to idle. In test mode the
  // asynchronous clear comes from rst_n alone, because spi_cs_n is a free
  // tester input during scan shift. A high cs_n then clears the frame at the
  // next clk edge instead, which the scan path bypasses while shifting.
  logic        frame_rst_n;
  logic        frame_clear;
  logic [5:0]  bit_count;
  logic [38:0] shift_in;
  logic        header_edge;
  logic        last_edge;

  assign frame_rst_n = test_mode ? rst_n : (rst_n && !cs_n);
  assign frame_clear = test_mode && cs_n;
  assign header_edge = (bit_count == 6'd7);
  assign last_edge   = (bit_count == 6'd39);

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else if (frame_clear) begin
      bit_count <= '0;
      shift_in  <= '0;
    end else if (bit_count != 6'd40) begin
      bit_count <= bit_count + 6'd1;
      shift_in  <= {shift_in[37:0], mosi};
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake
  // ---------------------------------------------------------------------------
  logic snap_req_q;
  logic snap_ack_sync;
  logic snap_ready;

  // request at the first edge of every frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_req_q <= 1'b0;
    end else if (bit_count == 6'd0) begin
      snap_req_q <= !snap_req_q;
    end
  end

  sync_2ff #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (snap_ack_toggle),
    .q     (snap_ack_sync)
  );

  // The acknowledge is seen after the 3rd rising edge. Snapshot words are
  // only used once it matches the request, so a late snapshot reads as zero
  // and never as a mix of old and new bits.
  assign snap_ready      = (snap_ack_sync == snap_req_q);
  assign snap_req_toggle = snap_req_q;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic [6:0]   read_address;
  logic         read_frame;
  logic [127:0] pixel_mask_words;
  logic [127:0] strip_mask_words;
  logic [31:0]  snap_words [12];
  logic [31:0]  snap_word;
  logic         snap_select;
  logic [31:0]  local_word;
  logic [31:0]  read_word;

  assign read_frame       = !shift_in[6];
  assign read_address     = {shift_in[5:0], mosi};
  assign pixel_mask_words = {8'd0, pixel_mask};
  assign strip_mask_words = {8'd0, strip_mask};

  for (genvar index = 0; index < 12; index++) begin : g_snap_words
    assign snap_words[index] = snap_data[32 * index +: 32];
  end

  // snapshot words: 0 STATUS, 1 BIST_RESULT, 2 to 11 the counters and perf
  always_comb begin
    local_word  = '0;
    snap_word   = '0;
    snap_select = 1'b0;
    case (read_address)
      7'h00: local_word = CHIP_ID;
      7'h01: local_word = {30'd0, control};
      7'h03: begin
        snap_select = 1'b1;
        snap_word   = snap_words[0];
      end
      7'h04: local_word = {23'd0, latency};
      7'h05: local_word = {20'd0, strip_cap, 4'd0, pixel_cap};
      7'h06: begin
        snap_select = 1'b1;
        snap_word   = {snap_words[0][6], 31'd0};
        local_word  = {4'd0, err_inj};
      end
      7'h07: begin
        snap_select = 1'b1;
        snap_word   = snap_words[1];
      end
      7'h08: local_word = pixel_mask_words[31:0];
      7'h09: local_word = pixel_mask_words[63:32];
      7'h0A: local_word = pixel_mask_words[95:64];
      7'h0B: local_word = pixel_mask_words[127:96];
      7'h0C: local_word = strip_mask_words[31:0];
      7'h0D: local_word = strip_mask_words[63:32];
      7'h0E: local_word = strip_mask_words[95:64];
      7'h0F: local_word = strip_mask_words[127:96];
      default: begin
        if (read_address >= 7'h10 && read_address <= 7'h19) begin
          snap_select = 1'b1;
          snap_word   = snap_words[read_address[3:0] + 4'd2];
        end
      end
    endcase
  end

  // ERR_INJ bit 31 reads err_inj_pending from the STATUS word
  always_comb begin
    if (!read_frame) begin
      read_word = '0;
    end else if (snap_select && snap_ready) begin
      read_word = local_word | snap_word;
    end else begin
      read_word = local_word;
    end
  end

  // ---------------------------------------------------------------------------
  // MISO
  // ---------------------------------------------------------------------------
  // Zeros are shifted in behind the read word, so MISO is 0 before the data,
  // after it and during write frames.
  logic [31:0] shift_out;
  logic        miso_q;

  always_ff @(posedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= '0;
    end else if (frame_clear) begin
      shift_out <= '0;
    end else if (header_edge) begin
      shift_out <= read_word;
    end else begin
      shift_out <= {shift_out[30:0], 1'b0};
    end
  end

  always_ff @(negedge clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      miso_q <= 1'b0;
    end else if (frame_clear) begin
      miso_q <= 1'b0;
    end else begin
      miso_q <= shift_out[31];
    end
  end

  assign miso = miso_q;

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  logic        write_frame;
  logic [6:0]  write_address;
  logic [31:0] write_data;
  logic        write_strobe;
  logic [8:0]  latency_clamped;
  logic [3:0]  pixel_cap_clamped;
  logic [3:0]  strip_cap_clamped;
  logic        config_write;

  assign write_frame   = shift_in[38];
  assign write_address = shift_in[37:31];
  assign write_data    = {shift_in[30:0], mosi};
  assign write_strobe  = last_edge && write_frame;

  // clamps
  always_comb begin
    if (write_data[8:0] < 9'(LATENCY_MIN)) begin
      latency_clamped = 9'(LATENCY_MIN);
    end else if (write_data[8:0] > 9'(LATENCY_MAX)) begin
      latency_clamped = 9'(LATENCY_MAX);
    end else begin
      latency_clamped = write_data[8:0];
    end
  end

  assign pixel_cap_clamped = (write_data[3:0]  > 4'd8) ? 4'd8 : write_data[3:0];
  assign strip_cap_clamped = (write_data[11:8] > 4'd8) ? 4'd8 : write_data[11:8];

  // LATENCY, CAPS, ERR_INJ and the masks have copies in the core
  assign config_write = (write_address == 7'h04)
                     || (write_address == 7'h05)
                     || (write_address == 7'h06)
                     || (write_address[6:3] == 4'h1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control      <= '0;
      latency      <= 9'(LATENCY_RESET);
      pixel_cap    <= 4'd8;
      strip_cap    <= 4'd8;
      err_inj      <= '0;
      pixel_mask   <= '0;
      strip_mask   <= '0;
      cfg_toggle   <= 1'b0;
      bist_toggle  <= 1'b0;
      clear_toggle <= 1'b0;
      arm_toggle   <= 1'b0;
    end else if (write_strobe) begin
      case (write_address)
        7'h01: control <= write_data[1:0];
        7'h02: begin
          bist_toggle  <= bist_toggle ^ write_data[0];
          clear_toggle <= clear_toggle ^ write_data[1];
        end
        7'h04: latency <= latency_clamped;
        7'h05: begin
          pixel_cap <= pixel_cap_clamped;
          strip_cap <= strip_cap_clamped;
        end
        7'h06: begin
          err_inj    <= write_data[27:0];
          arm_toggle <= arm_toggle ^ write_data[31];
        end
        7'h08: pixel_mask[31:0]   <= write_data;
        7'h09: pixel_mask[63:32]  <= write_data;
        7'h0A: pixel_mask[95:64]  <= write_data;
        7'h0B: pixel_mask[119:96] <= write_data[23:0];
        7'h0C: strip_mask[31:0]   <= write_data;
        7'h0D: strip_mask[63:32]  <= write_data;
        7'h0E: strip_mask[95:64]  <= write_data;
        7'h0F: strip_mask[119:96] <= write_data[23:0];
        default: ;
      endcase

      if (config_write) begin
        cfg_toggle <= !cfg_toggle;
      end
    end
  end

endmodule
