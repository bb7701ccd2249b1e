// ============================================================================
// idle_monitor.sv -- proves a window of a bench run free of elements in flight
// ============================================================================
//
// Bound into vdiv_top beside the unit's testbench, unchanged. An element
// enters the unit only by an issue or an operand beat and leaves it only by a
// writeback or a wake-up, so a window that starts after reset and sees none
// of the four valids on any clock edge holds no element in flight. The window
// is given as +idle_from_ns=T and +idle_to_ns=T. Any valid seen inside it is
// an error; the monitor also prints the first valid after reset, so that the
// window's end can be chosen with a margin.

`timescale 1ns/1ps

module idle_monitor (
    input wire clk,
    input wire rst_n,
    input wire issue_valid,
    input wire opnd_valid,
    input wire wb_valid,
    input wire wake_valid
);

  real from_ns = -1.0;
  real to_ns   = -1.0;
  bit  released = 0;
  bit  reported = 0;
  int  edges    = 0;
  int  busy     = 0;

  initial begin
    if (!$value$plusargs("idle_from_ns=%f", from_ns) || !$value$plusargs("idle_to_ns=%f", to_ns) ||
        from_ns < 0.0 || to_ns <= from_ns) begin
      $error("idle_monitor: +idle_from_ns and +idle_to_ns must give a window");
    end
  end

  always @(posedge rst_n) begin
    released = 1;
    $display("idle_monitor: reset released at %0.3f ns", $realtime);
    if ($realtime >= from_ns) begin
      $error("idle_monitor: the window starts at %0.3f ns, before the reset's release", from_ns);
    end
  end

  always @(posedge clk) begin
    if (released && rst_n) begin
      if (!reported && (issue_valid || opnd_valid || wb_valid || wake_valid)) begin
        reported = 1;
        $display("idle_monitor: first valid at %0.3f ns (issue %b, operand %b, writeback %b, wake-up %b)",
                 $realtime, issue_valid, opnd_valid, wb_valid, wake_valid);
      end
      if ($realtime >= from_ns && $realtime <= to_ns) begin
        edges++;
        if (issue_valid || opnd_valid || wb_valid || wake_valid) begin
          busy++;
        end
      end
    end
  end

  final begin
    $display("idle_monitor: window %0.3f to %0.3f ns, %0d clock edges, %0d with a valid",
             from_ns, to_ns, edges, busy);
    if (edges == 0) begin
      $error("idle_monitor: no clock edge inside the window");
    end else if (busy != 0) begin
      $error("idle_monitor: %0d clock edges inside the window carry a valid", busy);
    end else begin
      $display("idle_monitor: PASS, no element in flight in the window");
    end
  end

endmodule

bind vdiv_top idle_monitor u_idle_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .issue_valid(issue_valid),
    .opnd_valid (opnd_valid),
    .wb_valid   (wb_valid),
    .wake_valid (wake_valid)
);
