// Counter RAM clock checker

module frr_ram_clock_checker (
  input logic clk,
  input logic scan_en,
  input logic read_clk,
  input logic read_enable,
  input logic write_clk,
  input logic write_enable
);

  longint cycles = 0;
  longint shift_cycles = 0;
  longint read_enables = 0;
  longint write_enables = 0;
  longint read_edges = 0;
  longint write_edges = 0;
  int     faults = 0;

  bit     started = 1'b0;
  bit     judged = 1'b0;
  bit     shifting;
  bit     read_enabled;
  bit     write_enabled;
  bit     read_due;
  bit     write_due;
  int     read_seen = 0;
  int     write_seen = 0;

  string  place;

  initial
    place = $sformatf("%m");

  task automatic fault(input string message);
    faults++;
    if (faults <= 5)
      $display("mismatch: %s at %0t: %s", place, $time, message);
  endtask

  // Count the gated edges
  always @(posedge read_clk)
    read_seen++;

  always @(posedge write_clk)
    write_seen++;

  // Take the enables that the gates latched for this edge
  // The cycle is judged only after a low phase of clk, since the gate's latch
  // holds a random value until then.
  always @(posedge clk) begin
    judged        = started;
    shifting      = scan_en;
    read_enabled  = read_enable;
    write_enabled = write_enable;
  end

  // Compare half a cycle later, when every gated edge has come
  always @(negedge clk) begin
    if (judged) begin
      read_due  = read_enabled | shifting;
      write_due = write_enabled | shifting;
      cycles++;
      shift_cycles  += longint'(shifting);
      read_enables  += longint'(read_enabled);
      write_enables += longint'(write_enabled);
      read_edges    += read_seen;
      write_edges   += write_seen;
      if (read_seen != int'(read_due))
        fault($sformatf("rclk rose %0d times in a cycle with ren_in or scan_en %b", read_seen, read_due));
      if (write_seen != int'(write_due))
        fault($sformatf("wclk rose %0d times in a cycle with wen_in or scan_en %b", write_seen, write_due));
    end
    read_seen  = 0;
    write_seen = 0;
    started    = 1'b1;
  end

  // Report the counts
  // The lines begin with "- " as the simulator's closing report does, so that
  // the bench's verdict stays the last line that the run's readers take.
  final begin
    $display("- ram clock %m: %0d cycles, %0d in shift, rclk %0d edges for %0d ren_in, wclk %0d edges for %0d wen_in",
             cycles, shift_cycles, read_edges, read_enables, write_edges, write_enables);
    if (faults != 0) begin
      $display("ram clock: %m had %0d cycles with a wrong edge", faults);
      $display("BENCH FAIL");
    end
  end

endmodule

// Watch both clock pins of every counter RAM
// The checker is bound into the macro, which stays an instance when the design
// is read flat (as for mutants). The clock and scan enable come from the top's
// ports, so a gate whose SE or clock is wired to another net is caught.
bind fakeregfile_64x64 frr_ram_clock_checker u_clock_checker (
  .clk          (imlay_frr.clk),
  .scan_en      (imlay_frr.scan_en),
  .read_clk     (rclk),
  .read_enable  (ren_in),
  .write_clk    (wclk),
  .write_enable (wen_in)
);
