// Link queue: whole vectors into the 2P SRAM on clk_h, words out on clk_link.
module drx_link_queue (
  // WRITE SIDE
  input  logic        clk_h,
  input  logic        rst_n,
  input  logic        first_cycle,
  input  logic        matrix_ready,      // clk_q level
  input  logic        word_valid,
  input  logic [2:0]  word_index,
  input  logic [31:0] word_data,
  input  logic        header_valid,
  input  logic [15:0] header_count,
  input  logic        header_settling,
  input  logic        header_bank,
  input  logic        header_bank_error,
  input  logic        vector_abort,
  output logic        drop_strobe,       // held for one whole clk_q cycle

  // LINK SIDE
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        link_ready,
  output logic        link_valid,
  output logic [31:0] link_data
);

  localparam int VECTOR_WORDS = 9;
  localparam int OUTPUT_DEPTH = 3;

  function automatic logic [9:0] to_gray(input logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] gray);
    logic [9:0] value;
    value[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  // CROSSING SIGNALS
  logic       flush_request;    // clk_h
  logic       flush_ack;        // clk_link
  logic       link_flag;        // clk_link
  logic [9:0] publish_gray;     // clk_h
  logic [9:0] read_gray;        // clk_link

  // QUEUE MEMORY
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;
  logic        read_enable;
  logic [9:0]  read_pointer;
  logic [31:0] read_data;

  drx_sram_2p_512x32 u_memory (
    .a_clk   (clk_link),
    .a_en    (read_enable),
    .a_addr  (read_pointer[8:0]),
    .a_rdata (read_data),
    .b_clk   (clk_h),
    .b_en    (write_enable),
    .b_addr  (write_address),
    .b_wdata (write_data)
  );

  // ---------------------------------------------------------------------------
  // WRITE SIDE
  // ---------------------------------------------------------------------------

  logic       ack_seen;
  logic       flag_seen;
  logic [9:0] read_gray_seen;

  drx_sync u_ack_sync (
    .clk   (clk_h),
    .rst_n (rst_n),
    .d     (flush_ack),
    .q     (ack_seen)
  );

  drx_sync u_flag_sync (
    .clk   (clk_h),
    .rst_n (rst_n),
    .d     (link_flag),
    .q     (flag_seen)
  );

  drx_sync #(.WIDTH(10)) u_read_sync (
    .clk   (clk_h),
    .rst_n (rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // FLUSH HANDSHAKE, WRITE SIDE
  // The request stays up for two cycles after the pointers clear, so the link
  // side sees the cleared pointer before it sees the request fall.
  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_REQUEST,
    FLUSH_CLEARED,
    FLUSH_HOLD,
    FLUSH_RELEASE
  } flush_state_t;

  flush_state_t flush_state;
  logic         flush_by_link;    // link reset, so queued vectors are lost
  logic         clear_pointers;
  logic         flushing;

  assign clear_pointers = flush_state == FLUSH_REQUEST && ack_seen;
  assign flushing       = flush_state != FLUSH_IDLE;

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      flush_state   <= FLUSH_REQUEST;
      flush_request <= 1'b1;
      flush_by_link <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flag_seen) begin
            flush_state   <= FLUSH_REQUEST;
            flush_request <= 1'b1;
            flush_by_link <= 1'b1;
          end
        end
        FLUSH_REQUEST: begin
          if (ack_seen) begin
            flush_state <= FLUSH_CLEARED;
          end
        end
        FLUSH_CLEARED: begin
          flush_state <= FLUSH_HOLD;
        end
        FLUSH_HOLD: begin
          flush_state   <= FLUSH_RELEASE;
          flush_request <= 1'b0;
          flush_by_link <= 1'b0;
        end
        default: begin
          if (!ack_seen) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  // POINTERS
  // No reset: core reset leaves them to the flush, which clears both sides
  // together while the link side ignores this one.
  logic [9:0] write_base;
  logic [9:0] publish_pointer;
  logic [9:0] read_seen;
  logic [9:0] used_words;
  logic       vector_commit;

  always_ff @(posedge clk_h) begin
    read_seen <= from_gray(read_gray_seen);

    if (clear_pointers) begin
      write_base      <= 10'd0;
      publish_pointer <= 10'd0;
      publish_gray    <= 10'd0;
    end else begin
      if (vector_commit) begin
        write_base <= write_base + 10'(VECTOR_WORDS);
      end
      if (publish_pointer != write_base) begin
        publish_pointer <= publish_pointer + 10'd1;
        publish_gray    <= to_gray(publish_pointer + 10'd1);
      end
    end
  end

  assign used_words = write_base - read_seen;

  // VECTOR WRITES
  // The space is judged as the vector's first word is due, so no word is ever
  // written over one that the link side has not read.
  logic vector_active;
  logic vector_drop;
  logic drop_flag;
  logic vector_accept;
  logic vector_lost;
  logic drop_pending;

  assign vector_accept = !flushing && matrix_ready && used_words <= 10'(512 - VECTOR_WORDS);
  assign vector_commit = header_valid && vector_active && !vector_drop && !header_bank_error && !flushing;
  assign vector_lost   = (header_valid && vector_active && !vector_commit) || (vector_abort && vector_active);

  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
      vector_drop   <= 1'b0;
      drop_flag     <= 1'b0;
      write_enable  <= 1'b0;
    end else begin
      write_enable <= 1'b0;

      if (word_valid && word_index == 3'd0) begin
        vector_active <= 1'b1;
        vector_drop   <= ~vector_accept;
        write_enable  <= vector_accept;
      end else if (word_valid && vector_active) begin
        write_enable <= ~vector_drop;
      end

      // A vector that started before the pointers clear is dropped and
      // counted: its first words lie below the new base (DRX interface,
      // Resets).
      if (clear_pointers && vector_active) begin
        vector_drop <= 1'b1;
      end

      if (header_valid || vector_abort) begin
        vector_active <= 1'b0;
      end

      if (vector_commit) begin
        write_enable <= 1'b1;
        drop_flag    <= 1'b0;
      end else if (vector_lost || (clear_pointers && flush_by_link)) begin
        drop_flag <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (header_valid) begin
      write_address <= write_base[8:0];
      write_data    <= {header_count, 13'd0, drop_flag, header_settling, header_bank};
    end else begin
      write_address <= 9'(write_base + 10'd1 + 10'(word_index));
      write_data    <= word_data;
    end
  end

  // DROP STROBE
  // Raised at a clk_q edge and held until the next one.
  always_ff @(posedge clk_h or negedge rst_n) begin
    if (!rst_n) begin
      drop_pending <= 1'b0;
      drop_strobe  <= 1'b0;
    end else begin
      if (!first_cycle) begin
        drop_strobe  <= drop_pending;
        drop_pending <= vector_lost;
      end else if (vector_lost) begin
        drop_pending <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // LINK SIDE
  // ---------------------------------------------------------------------------

  logic       request_seen;
  logic [9:0] publish_gray_seen;

  drx_sync u_request_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (flush_request),
    .q     (request_seen)
  );

  drx_sync #(.WIDTH(10)) u_publish_sync (
    .clk   (clk_link),
    .rst_n (link_rst_n),
    .d     (publish_gray),
    .q     (publish_gray_seen)
  );

  // FLUSH HANDSHAKE, LINK SIDE
  // A link reset raises the flag, which asks the write side for a flush.
  typedef enum logic [1:0] {
    LINK_RUN,
    LINK_CLEARED,
    LINK_ACK
  } link_state_t;

  link_state_t link_state;
  logic [3:0]  issue_count;      // words of the current vector already read
  logic        clear_read;

  assign clear_read = link_state == LINK_RUN && request_seen && issue_count == 4'd0;

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      link_state <= LINK_RUN;
      link_flag  <= 1'b1;
      flush_ack  <= 1'b0;
    end else begin
      case (link_state)
        LINK_RUN: begin
          if (clear_read) begin
            link_state <= LINK_CLEARED;
          end
        end
        LINK_CLEARED: begin
          link_state <= LINK_ACK;
          flush_ack  <= 1'b1;
          link_flag  <= 1'b0;
        end
        default: begin
          if (!request_seen) begin
            link_state <= LINK_RUN;
            flush_ack  <= 1'b0;
          end
        end
      endcase
    end
  end

  // READ POINTER
  logic [9:0] publish_seen;
  logic [9:0] available;
  logic       vector_start;
  logic       credit;
  logic [2:0] output_count;
  logic       read_issued;
  logic       read_captured;
  logic [31:0] read_register;

  always_ff @(posedge clk_link) begin
    publish_seen <= from_gray(publish_gray_seen);

    if (clear_read) begin
      read_pointer <= 10'd0;
      read_gray    <= 10'd0;
    end else if (read_enable) begin
      read_pointer <= read_pointer + 10'd1;
      read_gray    <= to_gray(read_pointer + 10'd1);
    end
  end

  assign available    = publish_seen - read_pointer;
  assign credit       = 3'(read_issued) + 3'(read_captured) + output_count < 3'(OUTPUT_DEPTH);
  assign vector_start = link_state == LINK_RUN && !link_flag && !request_seen
                     && available >= 10'(VECTOR_WORDS);
  assign read_enable  = credit && (issue_count != 4'd0 || vector_start);

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      issue_count   <= 4'd0;
      read_issued   <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      if (read_enable) begin
        issue_count <= (issue_count == 4'(VECTOR_WORDS - 1)) ? 4'd0 : issue_count + 4'd1;
      end
      read_issued   <= read_enable;
      read_captured <= read_issued;
    end
  end

  // The SRAM output holds between reads, so this register loads every cycle.
  always_ff @(posedge clk_link) begin
    read_register <= read_data;
  end

  // OUTPUT BUFFER
  // Entry 0 drives the port, so link_data and link_valid hold while the
  // receiver is not ready.
  logic [31:0] entry_data [OUTPUT_DEPTH];
  logic [31:0] next_data [OUTPUT_DEPTH];
  logic [2:0]  entry_valid;
  logic [2:0]  next_valid;
  logic        pop;

  assign pop = entry_valid[0] & link_ready;

  always_comb begin
    if (pop) begin
      next_data[0] = entry_data[1];
      next_data[1] = entry_data[2];
      next_data[2] = entry_data[2];
      next_valid   = {1'b0, entry_valid[2:1]};
    end else begin
      next_data[0] = entry_data[0];
      next_data[1] = entry_data[1];
      next_data[2] = entry_data[2];
      next_valid   = entry_valid;
    end

    if (read_captured) begin
      if (!next_valid[0]) begin
        next_data[0]  = read_register;
        next_valid[0] = 1'b1;
      end else if (!next_valid[1]) begin
        next_data[1]  = read_register;
        next_valid[1] = 1'b1;
      end else begin
        next_data[2]  = read_register;
        next_valid[2] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_link or negedge link_rst_n) begin
    if (!link_rst_n) begin
      entry_valid <= 3'b000;
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        entry_data[i] <= 32'd0;
      end
    end else begin
      entry_valid <= next_valid;
      for (int i = 0; i < OUTPUT_DEPTH; i++) begin
        entry_data[i] <= next_data[i];
      end
    end
  end

  always_comb begin
    case (entry_valid)
      3'b000:  output_count = 3'd0;
      3'b001:  output_count = 3'd1;
      3'b011:  output_count = 3'd2;
      default: output_count = 3'd3;
    endcase
  end

  assign link_valid = entry_valid[0];
  assign link_data  = entry_data[0];

endmodule
