// Repair counters of one lane

module frr_repair_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        rep_valid,
  input  logic [5:0]  rep_port,
  input  logic [16:0] rep_bytes,
  input  logic        clear,
  input  logic        read_start,
  input  logic [5:0]  read_port,
  output logic        read_valid,
  output logic [63:0] read_packets,
  output logic [63:0] read_bytes
);

  logic        event_valid;
  logic [5:0]  event_port;
  logic [16:0] event_bytes;

  logic        read_pending;
  logic        read_issue;
  logic        ram_read_enable;
  logic [5:0]  ram_read_address;
  logic        forward_hit;

  // verilator lint_off SYNCASYNCNET
  // The clock gate model latches its enable, which lint reads as an asynchronous use.
  logic        add_event;
  // verilator lint_on SYNCASYNCNET
  logic        add_read;
  logic [5:0]  add_port;
  logic [16:0] add_bytes;
  logic        add_forward;
  logic        add_stored;

  logic [63:0] word_valid;
  logic [63:0] packets_word;
  logic [63:0] bytes_word;
  logic [63:0] packets_base;
  logic [63:0] bytes_base;
  logic [63:0] packets_next;
  logic [63:0] bytes_next;
  logic [63:0] packets_sum;
  logic [63:0] bytes_sum;
  logic        sum_clk;

  // Register the event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= rep_valid;
    end
  end

  always_ff @(posedge clk) begin
    event_port  <= rep_port;
    event_bytes <= rep_bytes;
  end

  // Hold a counter read until a cycle without an event
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pending <= 1'b0;
    end else if (read_start) begin
      read_pending <= 1'b1;
    end else if (read_issue) begin
      read_pending <= 1'b0;
    end
  end

  assign read_issue       = read_pending & ~event_valid;
  assign ram_read_enable  = event_valid | read_issue;
  assign ram_read_address = event_valid ? event_port : read_port;

  // Forward the sum written on the read edge
  // The register file returns the old word when a read meets the write of the
  // same word, so that read takes the sum register instead.
  assign forward_hit = add_event & (add_port == ram_read_address);

  // Register the add stage
  // A clear in this cycle discards every event read before it, so the word
  // read now starts from zero and takes neither the stored word nor a sum.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      add_event <= 1'b0;
      add_read  <= 1'b0;
    end else begin
      add_event <= event_valid;
      add_read  <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    add_port    <= ram_read_address;
    add_bytes   <= event_bytes;
    add_forward <= forward_hit & ~clear;
    add_stored  <= word_valid[ram_read_address] & ~clear;
  end

  // Read and write the counts
  frr_regfile_64x64 u_packets (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (packets_word),
    .write_enable  (add_event),
    .write_address (add_port),
    .write_data    (packets_next)
  );

  frr_regfile_64x64 u_bytes (
    .clk           (clk),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (bytes_word),
    .write_enable  (add_event),
    .write_address (add_port),
    .write_data    (bytes_next)
  );

  // Select the base count
  assign packets_base = add_forward ? packets_sum : (packets_word & {64{add_stored}});
  assign bytes_base   = add_forward ? bytes_sum : (bytes_word & {64{add_stored}});

  // Add the event
  // The packet count adds the event bit rather than a constant one, because
  // synthesis turns a constant increment into a slower chain on this path.
  frr_counter_adder u_packets_adder (
    .count     (packets_base),
    .increment ({16'd0, add_event}),
    .sum       (packets_next)
  );

  frr_counter_adder u_bytes_adder (
    .count     (bytes_base),
    .increment (add_bytes),
    .sum       (bytes_next)
  );

  // Keep the sum for the next event
  frr_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (add_event),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    packets_sum <= packets_next;
    bytes_sum   <= bytes_next;
  end

  // Track a valid bit per word
  always_ff @(posedge clk) begin
    if (!reset_n || clear) begin
      word_valid <= '0;
    end else if (add_event) begin
      word_valid[add_port] <= 1'b1;
    end
  end

  // Return the counter read
  assign read_valid   = add_read;
  assign read_packets = packets_base;
  assign read_bytes   = bytes_base;

endmodule
