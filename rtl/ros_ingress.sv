// -----------------------------------------------------------------------------
// ros_ingress.sv  Sample FIFO from clk_ddc to clk_core
// -----------------------------------------------------------------------------

module ros_ingress (
  input  logic        clk_ddc,
  input  logic        rst_ddc_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic [35:0] smp_data,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,
  input  logic        decoder_stalled,
  output logic        ddc_flush
);

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int i = 0; i < 4; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  function automatic logic [3:0] binary_to_gray(input logic [3:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic        ddc_rst_n;
  logic        ddc_running;
  logic        ddc_started;
  logic        ddc_stopped;
  logic        flush_ack_ddc;
  logic        flush_request;
  logic        flush_waiting;
  logic        write_enable;
  logic [3:0]  write_count;
  logic [3:0]  write_next;
  logic [3:0]  write_held;
  logic [3:0]  write_shown;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_ddc;
  logic [3:0]  used_next;
  logic        ready_next;
  logic [35:0] entry [0:7];

  logic        flush_seen;
  logic        flush_ack;
  logic        fifo_drained;
  logic [3:0]  write_gray_core;
  logic [3:0]  write_count_core;
  logic [3:0]  read_count;
  logic [3:0]  read_next;
  logic [3:0]  read_gray;
  logic        load;
  logic        data_clk;

  // ===========================================================================
  // clk_ddc side
  // ===========================================================================

  // Core reset into clk_ddc
  // Ready rises four clk_ddc edges after the pin at the earliest, well after
  // the clk_core side has left reset.
  ros_reset_sync u_ddc_reset (
    .clk       (clk_ddc),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (ddc_rst_n)
  );

  // rst_ddc_n is only a synchronous block, so the pointers never jump.
  ros_sync #(
    .WIDTH (1)
  ) u_ddc_run (
    .clk   (clk_ddc),
    .rst_n (ddc_rst_n),
    .d     (rst_ddc_n),
    .q     (ddc_running)
  );

  ros_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (clk_ddc),
    .rst_n (ddc_rst_n),
    .d     (read_gray),
    .q     (read_gray_ddc)
  );

  ros_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk   (clk_ddc),
    .rst_n (ddc_rst_n),
    .d     (flush_ack),
    .q     (flush_ack_ddc)
  );

  // Write pointer and free space
  assign write_enable = smp_valid & smp_ready;
  assign write_next   = write_count + {3'd0, write_enable};
  assign write_shown  = gray_to_binary(write_gray);
  assign used_next    = write_next - gray_to_binary(read_gray_ddc);
  assign ready_next   = (used_next != 4'd8) & ddc_running & ~ddc_stopped & ~flush_request & ~flush_waiting;

  // A beat is shown to the read side two edges after it was taken, once the
  // synchronizer tells whether rst_ddc_n was still high at that edge. Beats
  // taken after the fall are dropped unseen, because smp_ready can only fall
  // two edges later.
  always_ff @(posedge clk_ddc or negedge ddc_rst_n) begin
    if (!ddc_rst_n) begin
      write_count <= '0;
      write_held  <= '0;
      write_gray  <= '0;
      smp_ready   <= 1'b0;
    end else begin
      smp_ready <= ready_next;
      if (ddc_running) begin
        write_count <= write_next;
        write_held  <= write_count;
        write_gray  <= binary_to_gray(write_held);
      end else begin
        write_count <= write_shown;
        write_held  <= write_shown;
      end
    end
  end

  always_ff @(posedge clk_ddc) begin
    if (write_enable) begin
      entry[write_count[2:0]] <= smp_data;
    end
  end

  // Flush handshake
  // Only a reset that follows a release of rst_ddc_n asks for a flush. One that
  // overlaps a core reset finds nothing to discard. The request rises one edge
  // after the last shown pointer step, so that step reaches the read side
  // first whatever the skew between the two synchronizers. It is held until
  // the acknowledgement rises, and ready stays low until that has fallen
  // again. ddc_stopped is set from the edge after the reset is seen until the
  // edge after its release is seen, and the request takes it only once an
  // earlier handshake has ended. Ready is held low while ddc_stopped is set
  // as well, so a reset that ends while an earlier handshake is still open
  // gives no ready edge ahead of its own request. The read side therefore
  // discards only beats that were taken before a reset fell.
  always_ff @(posedge clk_ddc or negedge ddc_rst_n) begin
    if (!ddc_rst_n) begin
      ddc_started   <= 1'b0;
      ddc_stopped   <= 1'b0;
      flush_request <= 1'b0;
      flush_waiting <= 1'b0;
    end else begin
      ddc_started <= ddc_started | ddc_running;
      ddc_stopped <= ddc_started & ~ddc_running;
      if (flush_waiting) begin
        flush_waiting <= flush_ack_ddc;
      end else if (flush_request) begin
        if (flush_ack_ddc && ddc_running) begin
          flush_request <= 1'b0;
          flush_waiting <= 1'b1;
        end
      end else begin
        flush_request <= ddc_stopped;
      end
    end
  end

  // ===========================================================================
  // clk_core side
  // ===========================================================================

  ros_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  ros_sync #(
    .WIDTH (1)
  ) u_flush_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (flush_request),
    .q     (flush_seen)
  );

  // Flush
  // Every shown beat was taken before the reset, so the flush waits until the
  // decoder has taken them all. A decoder that waits on a header or a free
  // replica holds only beats of an item that the reset has cut, and those
  // are discarded at once.
  assign fifo_drained = ~fifo_valid & (read_gray == write_gray_core);
  assign ddc_flush    = flush_seen & (flush_ack | fifo_drained | decoder_stalled);

  // Read pointer
  // A flush moves the pointer in one step, which can change several Gray bits
  // at once. The write side reads it only after the handshake has ended, when
  // it is steady again.
  // The empty test compares the Gray pointers, which keeps the decode out of
  // the output word's gate enable.
  assign write_count_core = gray_to_binary(write_gray_core);
  assign load             = (read_gray != write_gray_core) & (~fifo_valid | fifo_ready) & ~ddc_flush;
  assign read_next        = ddc_flush ? write_count_core : read_count + {3'd0, load};

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
      fifo_valid <= 1'b0;
      flush_ack  <= 1'b0;
    end else begin
      read_count <= read_next;
      read_gray  <= binary_to_gray(read_next);
      flush_ack  <= ddc_flush;
      if (ddc_flush) begin
        fifo_valid <= 1'b0;
      end else if (load) begin
        fifo_valid <= 1'b1;
      end else if (fifo_ready) begin
        fifo_valid <= 1'b0;
      end
    end
  end

  // Output word
  ros_clock_gate u_gate_fifo_data (
    .clk         (clk_core),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fifo_data <= entry[read_count[2:0]];
  end

endmodule
