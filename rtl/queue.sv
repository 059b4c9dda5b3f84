// Client queues and descriptor table
module queue
  import rosendale_gfp_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          line_clk,
  input  logic          gate_open,
  input  logic          ingress_beat,
  input  logic          encap_frame_word,
  input  logic          sched_idle,

  input  logic          q_wr_valid,
  input  logic [4:0]    q_wr_client,
  input  logic [6:0]    q_wr_word,
  input  logic [127:0]  q_wr_data,
  output logic          q_wr_ready,

  input  logic          q_desc_wr_valid,
  input  logic [4:0]    q_desc_wr_client,
  input  logic [2:0]    q_desc_wr_index,
  input  logic [31:0]   q_desc_wr_data,
  output logic          q_desc_wr_ready,

  input  logic          q_rd_valid,
  input  logic [4:0]    q_rd_client,
  input  logic [6:0]    q_rd_word,
  input  logic          q_rd_pair,
  output logic [255:0]  q_rd_data,

  input  logic          desc_rd_valid,
  input  logic [4:0]    desc_rd_client,
  input  logic [2:0]    desc_rd_index,
  output logic [31:0]   desc_rd_data,

  output logic          desc_written_valid,
  output logic [4:0]    desc_written_client,

  output logic          wake
);

  // read request decode
  logic [6:0]            rd_next_word;
  logic [NUM_BANKS-1:0]  rd_hit_low;
  logic [NUM_BANKS-1:0]  rd_hit_high;

  assign rd_next_word = q_rd_word + 7'd1;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      rd_hit_low[b] = q_rd_valid & (q_rd_word[3:0] == 4'(b));
      rd_hit_high[b] = q_rd_valid & q_rd_pair & (rd_next_word[3:0] == 4'(b));
    end
  end

  // write buffer, two entries
  logic [1:0]    buffer_count;
  logic          buffer_head;
  logic          buffer_tail;
  logic [4:0]    buffer_client [2];
  logic [6:0]    buffer_word [2];
  logic [127:0]  buffer_data [2];

  logic          write_valid;
  logic [4:0]    write_client;
  logic [6:0]    write_word;
  logic [127:0]  write_data;
  logic          write_conflict;
  logic          write_issue;
  logic          buffer_push;
  logic          buffer_pop;

  assign q_wr_ready = (buffer_count != 2'd2);

  // Oldest write first, so a client's words reach the banks in order.
  always_comb begin
    if (buffer_count != 2'd0) begin
      write_valid = 1'b1;
      write_client = buffer_client[buffer_head];
      write_word = buffer_word[buffer_head];
      write_data = buffer_data[buffer_head];
    end else begin
      write_valid = q_wr_valid;
      write_client = q_wr_client;
      write_word = q_wr_word;
      write_data = q_wr_data;
    end
  end

  // reads win the bank
  assign write_conflict = rd_hit_low[write_word[3:0]] | rd_hit_high[write_word[3:0]];
  assign write_issue = write_valid & ~write_conflict;

  assign buffer_pop = (buffer_count != 2'd0) & write_issue;
  assign buffer_push = q_wr_valid & q_wr_ready & ~((buffer_count == 2'd0) & write_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
    end else begin
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      if (buffer_pop) begin
        buffer_head <= ~buffer_head;
      end
      if (buffer_push) begin
        buffer_tail <= ~buffer_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_client[buffer_tail] <= q_wr_client;
      buffer_word[buffer_tail] <= q_wr_word;
      buffer_data[buffer_tail] <= q_wr_data;
    end
  end

  // bank registers and macros
  logic [NUM_BANKS-1:0]  bank_ce;
  logic [NUM_BANKS-1:0]  bank_we;
  logic [7:0]            bank_addr [NUM_BANKS];
  logic [127:0]          bank_wdata [NUM_BANKS];
  logic [127:0]          bank_rdata [NUM_BANKS];
  logic [NUM_BANKS-1:0]  low_stage1;
  logic [NUM_BANKS-1:0]  high_stage1;
  logic [NUM_BANKS-1:0]  low_stage2;
  logic [NUM_BANKS-1:0]  high_stage2;
  logic [NUM_BANKS-1:0]  low_stage3;
  logic [NUM_BANKS-1:0]  high_stage3;
  logic [127:0]          read_hold [NUM_BANKS];

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic write_here;

    assign write_here = write_issue & (write_word[3:0] == 4'(b));

    // Request registers sit in the channel beside the bank.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
        low_stage1[b] <= 1'b0;
        high_stage1[b] <= 1'b0;
      end else begin
        bank_ce[b] <= rd_hit_low[b] | rd_hit_high[b] | write_here;
        bank_we[b] <= write_here;
        low_stage1[b] <= rd_hit_low[b];
        high_stage1[b] <= rd_hit_high[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rd_hit_low[b]) begin
        bank_addr[b] <= {q_rd_client, q_rd_word[6:4]};
      end else if (rd_hit_high[b]) begin
        bank_addr[b] <= {q_rd_client, rd_next_word[6:4]};
      end else if (write_here) begin
        bank_addr[b] <= {write_client, write_word[6:4]};
      end
    end

    always_ff @(posedge clk) begin
      if (write_here) begin
        bank_wdata[b] <= write_data;
      end
    end

    sram_256x128 u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .ce     (bank_ce[b]),
      .we     (bank_we[b]),
      .addr   (bank_addr[b]),
      .wdata  (bank_wdata[b]),
      .rdata  (bank_rdata[b])
    );

    // track the read through the macro
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        low_stage2[b] <= 1'b0;
        high_stage2[b] <= 1'b0;
        low_stage3[b] <= 1'b0;
        high_stage3[b] <= 1'b0;
      end else begin
        low_stage2[b] <= low_stage1[b];
        high_stage2[b] <= high_stage1[b];
        low_stage3[b] <= low_stage2[b];
        high_stage3[b] <= high_stage2[b];
      end
    end

    always_ff @(posedge clk) begin
      if (low_stage2[b] | high_stage2[b]) begin
        read_hold[b] <= bank_rdata[b];
      end
    end
  end

  // Each bank holds at most one of the two words, so an OR of the
  // selected read registers forms the output. The output register stands
  // beside the encapsulator, because the OR spans both bank rows.
  logic [255:0] read_merge;
  logic         output_load;

  always_comb begin
    read_merge = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      read_merge[127:0] = read_merge[127:0] | (read_hold[b] & {128{low_stage3[b]}});
      read_merge[255:128] = read_merge[255:128] | (read_hold[b] & {128{high_stage3[b]}});
    end
  end

  assign output_load = (|low_stage3) | (|high_stage3);

  always_ff @(posedge clk) begin
    if (output_load) begin
      q_rd_data <= read_merge;
    end
  end

  // descriptor write holding register
  logic          desc_hold_valid;
  logic [7:0]    desc_hold_addr;
  logic [31:0]   desc_hold_data;
  logic          desc_write;
  logic          desc_accept;

  // A descriptor is written only while the write buffer is empty, so the
  // data words accepted before it have gone to their banks and a picked frame
  // never overtakes its data. The buffer count is a flop, so the ingress
  // ready does not depend on the read port.
  assign desc_write = desc_hold_valid & ~desc_rd_valid & (buffer_count == 2'd0);
  assign q_desc_wr_ready = ~desc_hold_valid | desc_write;
  assign desc_accept = q_desc_wr_valid & q_desc_wr_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_hold_valid <= 1'b0;
    end else if (desc_accept) begin
      desc_hold_valid <= 1'b1;
    end else if (desc_write) begin
      desc_hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_accept) begin
      desc_hold_addr <= {q_desc_wr_client, q_desc_wr_index};
      desc_hold_data <= q_desc_wr_data;
    end
  end

  // descriptor table
  logic          table_ce;
  logic          table_we;
  logic [7:0]    table_addr;
  logic [31:0]   table_wdata;
  logic [31:0]   table_rdata;
  logic          table_read_stage1;
  logic          table_read_stage2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ce <= 1'b0;
      table_we <= 1'b0;
      table_read_stage1 <= 1'b0;
      table_read_stage2 <= 1'b0;
      desc_written_valid <= 1'b0;
    end else begin
      table_ce <= desc_rd_valid | desc_write;
      table_we <= desc_write;
      table_read_stage1 <= desc_rd_valid;
      table_read_stage2 <= table_read_stage1;
      desc_written_valid <= desc_write;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_rd_valid) begin
      table_addr <= {desc_rd_client, desc_rd_index};
    end else if (desc_write) begin
      table_addr <= desc_hold_addr;
      table_wdata <= desc_hold_data;
    end
  end

  always_ff @(posedge clk) begin
    if (desc_write) begin
      desc_written_client <= desc_hold_addr[7:3];
    end
  end

  sram_256x32 u_table (
    .clk    (clk),
    .scan_en(scan_en),
    .ce     (table_ce),
    .we     (table_we),
    .addr   (table_addr),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (table_read_stage2) begin
      desc_rd_data <= table_rdata;
    end
  end

  // clock request
  logic       busy;
  logic [1:0] linger;

  assign busy = q_wr_valid | q_desc_wr_valid | q_rd_valid | desc_rd_valid
              | (buffer_count != 2'd0) | desc_hold_valid
              | (|low_stage1) | (|high_stage1) | (|low_stage2) | (|high_stage2)
              | output_load
              | table_ce | table_read_stage1 | desc_written_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      linger <= 2'd0;
    end else if (busy) begin
      linger <= 2'd3;
    end else if (linger != 2'd0) begin
      linger <= linger - 2'd1;
    end
  end

  // A beat in the ingress beat register and a frame word in the
  // encapsulator's context stage can bring a write, a read or a frame event
  // in the next cycle, too late to wake on the request itself.
  assign wake = busy | (linger != 2'd0) | ingress_beat | encap_frame_word;

  // no work while the region clock is stopped
  a_queue_clock_on : assert property (
    @(posedge line_clk) disable iff (rst_n !== 1'b1)
    (q_wr_valid | q_desc_wr_valid | q_rd_valid | desc_rd_valid) |-> gate_open
  );

  // region idle: no access offered, buffered or in flight, and the scheduler idle
  logic region_idle;

  assign region_idle = rst_n & sched_idle & ~ingress_beat & ~encap_frame_word
                     & ~q_wr_valid & ~q_desc_wr_valid & ~q_rd_valid & ~desc_rd_valid
                     & (buffer_count == 2'd0) & ~desc_hold_valid
                     & (low_stage1 == '0) & (high_stage1 == '0) & (low_stage2 == '0) & (high_stage2 == '0)
                     & (low_stage3 == '0) & (high_stage3 == '0)
                     & ~table_ce & ~table_read_stage1 & ~table_read_stage2 & ~desc_written_valid;

  // gate closed after 4 idle cycles
  a_queue_clock_off : assert property (
    @(posedge line_clk) disable iff (rst_n !== 1'b1)
    (region_idle && $past(region_idle, 1) && $past(region_idle, 2) && $past(region_idle, 3)) |=> !gate_open
  );

  // gate open in every cycle after one in reset
  a_queue_clock_in_reset : assert property (
    @(posedge line_clk)
    (rst_n === 1'b0) |=> (gate_open === 1'b1)
  );

endmodule
