// Duty of every clock gate over a chip bench run, for the unit build gate_duty

package gate_duty_pkg;

  string names[$];
  longint unsigned edges[$];
  longint unsigned passed[$];
  longint unsigned gated_edges[$];

  // Edges that came before their gate was listed, which would be lost from the counts
  longint unsigned unlisted_edges = 0;

  function automatic int enrol(string name);
    names.push_back(name);
    edges.push_back(0);
    passed.push_back(0);
    gated_edges.push_back(0);
    return names.size() - 1;
  endfunction

endpackage

module gate_duty_counter (
  input logic clk,
  input logic enable,
  input logic scan_en,
  input logic gclk
);

  int index = -1;

  // List the gate under its own path. The simulator gives %m with this counter's name and a
  // block's name after it, so the path is cut at the counter.
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 1; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 11) == ".u_gate_duty") begin
        path = path.substr(0, i - 1);
        break;
      end
    end
    index = gate_duty_pkg::enrol(path);
  end

  // The latch holds enable and scan_en from the low phase, which is what the edge samples
  always @(posedge clk) begin
    if (index < 0) begin
      gate_duty_pkg::unlisted_edges++;
    end else begin
      gate_duty_pkg::edges[index]++;
      if (enable || scan_en) gate_duty_pkg::passed[index]++;
    end
  end

  always @(posedge gclk) begin
    if (index < 0) gate_duty_pkg::unlisted_edges++;
    else gate_duty_pkg::gated_edges[index]++;
  end

endmodule

module gate_duty_report;

  // Declarations without initial values, because those of a final block are set at time 0
  final begin
    string file_name;
    int file;
    int gates;
    int still;
    real duty;
    real duty_sum;
    longint unsigned edge_sum;
    longint unsigned passed_sum;

    gates = gate_duty_pkg::names.size();
    still = 0;
    duty_sum = 0.0;
    edge_sum = 0;
    passed_sum = 0;

    file = 0;
    if (!$value$plusargs("gate_duty_file=%s", file_name)) begin
      $display("ERROR gate duty: no +gate_duty_file=PATH for the table");
    end else begin
      file = $fopen(file_name, "w");
      if (file == 0) $display("ERROR gate duty: cannot write %s", file_name);
    end

    if (gates == 0) begin
      $display("ERROR gate duty: no clock gate instance was found");
    end else begin
      if (file != 0) $fdisplay(file, "instance\tedges\tpassed\tduty");
      $display("GATE %-72s %12s %12s %8s", "instance", "edges", "passed", "duty");
      for (int i = 0; i < gates; i++) begin
        duty = gate_duty_pkg::edges[i] == 0 ? 0.0 : real'(gate_duty_pkg::passed[i]) / real'(gate_duty_pkg::edges[i]);
        duty_sum += duty;
        edge_sum += gate_duty_pkg::edges[i];
        passed_sum += gate_duty_pkg::passed[i];
        if (gate_duty_pkg::edges[i] == 0) still++;
        $display("GATE %-72s %12s %12s %8.4f", gate_duty_pkg::names[i], $sformatf("%0d", gate_duty_pkg::edges[i]),
                 $sformatf("%0d", gate_duty_pkg::passed[i]), duty);
        if (file != 0)
          $fdisplay(file, "%s\t%0d\t%0d\t%0.4f", gate_duty_pkg::names[i], gate_duty_pkg::edges[i],
                    gate_duty_pkg::passed[i], duty);

        // A gated edge must come with every passed edge and with no other
        if (gate_duty_pkg::gated_edges[i] != gate_duty_pkg::passed[i]) begin
          $display("ERROR gate duty: %s gave %0d gated edges for %0d passed", gate_duty_pkg::names[i],
                   gate_duty_pkg::gated_edges[i], gate_duty_pkg::passed[i]);
        end
      end

      if (still > 0) $display("%0d of %0d gates saw no clock edge and count with a duty of 0", still, gates);
      $display("all gates together: %0d edges, %0d passed (%0.4f)", edge_sum, passed_sum,
               edge_sum == 0 ? 0.0 : real'(passed_sum) / real'(edge_sum));
      if (gate_duty_pkg::unlisted_edges > 0)
        $display("ERROR gate duty: %0d clock edges came before their gate was listed", gate_duty_pkg::unlisted_edges);
      $display("FIGURE gate_duty_mean %0.4f over %0d gates", duty_sum / gates, gates);
    end
    if (file != 0) $fclose(file);
  end

endmodule

bind clock_gate gate_duty_counter u_gate_duty (
  .clk     (clk),
  .enable  (enable),
  .scan_en (scan_en),
  .gclk    (gclk)
);

bind andong_uhc_tb gate_duty_report u_gate_duty_report ();
