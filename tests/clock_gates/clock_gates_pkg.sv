// ------------------------------------------------------------------
// clock_gates_pkg.sv
// Checked gates and their edge counts
// ------------------------------------------------------------------

package clock_gates_pkg;

  // An ON_ACCESS gate may pass an edge only where its macro is accessed. An
  // AFTER_LOAD gate may pass edges only at offsets first to last from each
  // commit load, counted in clk_core edges from the edge that loads the
  // shadow registers. An ON_PAIRING gate passes one edge for each existing
  // pairing of its lane, first edges after the pixel's bank read plus the
  // pairing's cycle within the pixel.
  typedef enum int {
    ON_ACCESS,
    AFTER_LOAD,
    ON_PAIRING
  } rule_t;

  typedef struct {
    string name;
    string scope;
    rule_t rule;
    int    first;
    int    last;
    int    lane;
  } gate_t;

  gate_t gates [$];

  // ------------------------------------------------------------------
  // Counts
  // ------------------------------------------------------------------

  int probes      [$];
  int edges       [$];
  int writes      [$];
  int reads       [$];
  int scan_edges  [$];
  int live_edges  [$];
  int reset_edges [$];
  int edge_cycles [int][$];

  // edges of each row after the one-cycle reset of each lane
  int reset_lane_edges [int][int];

  function automatic void add_gate(input string name, input string scope, input rule_t rule,
                                   input int first = 0, input int last = 0, input int lane = -1);
    gate_t gate;
    gate.name  = name;
    gate.scope = scope;
    gate.rule  = rule;
    gate.first = first;
    gate.last  = last;
    gate.lane  = lane;
    gates.push_back(gate);
    probes.push_back(0);
    edges.push_back(0);
    writes.push_back(0);
    reads.push_back(0);
    scan_edges.push_back(0);
    live_edges.push_back(0);
    reset_edges.push_back(0);
  endfunction

  // ------------------------------------------------------------------
  // Window
  // ------------------------------------------------------------------

  // The testbench sets these on each falling edge of clk_core for the
  // rising edge that follows, so a probe never races the design. An edge is
  // live outside the reset window and scan shift, and counted when it is
  // live in the main phase.
  int cycle    = 0;
  bit live     = 1'b0;
  bit counting = 1'b0;
  bit shifting = 1'b0;

  // from a one-cycle reset until the next commit load
  bit guarding   = 1'b0;
  int guard_lane = -1;

  // The shadow gate opens only for a load or a reset, so each of its live
  // edges is a load. Reads of the slope-A banks time the pixels.
  int load_row    = -1;
  bit read_rows   [int];
  int loads       = 0;
  int load_cycles [$];
  int read_cycles [$];

  function automatic bit in_window(input int row, input int at);
    foreach (load_cycles[load]) begin
      if (at - load_cycles[load] >= gates[row].first && at - load_cycles[load] <= gates[row].last) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int window_edges(input int row);
    int count;
    int cycles [$];
    count = 0;
    if (edge_cycles.exists(row)) begin
      cycles = edge_cycles[row];
    end
    foreach (cycles[index]) begin
      if (in_window(row, cycles[index])) begin
        count++;
      end
    end
    return count;
  endfunction

  // ------------------------------------------------------------------
  // Probes
  // ------------------------------------------------------------------

  // Every probe registers at time 0, before the table may exist, and the
  // testbench ties the probes to table rows once it has built the table.
  string probe_paths [$];
  int    probe_rows  [$];

  function automatic int register_probe(input string path);
    probe_paths.push_back(path);
    probe_rows.push_back(-1);
    return probe_paths.size() - 1;
  endfunction

  // A flattened netlist names an instance with an escaped identifier, such
  // as `tb.dut.\g_lane[2].u_lane.u_multiply_gate.u_cell .gate_probe`, so
  // backslashes and blanks are dropped and the path is taken below dut.
  function automatic string design_path(input string path);
    string bare;
    bare = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ") begin
        bare = {bare, $sformatf("%c", path[index])};
      end
    end
    for (int index = 0; index + 4 <= bare.len(); index++) begin
      if (bare.substr(index, index + 3) == "dut." && (index == 0 || bare[index-1] == ".")) begin
        return bare.substr(index + 4, bare.len() - 1);
      end
    end
    return "";
  endfunction

  function automatic void attach_probes(input string probe_name);
    foreach (probe_paths[probe]) begin
      string path;
      path = design_path(probe_paths[probe]);
      foreach (gates[row]) begin
        if (path == {gates[row].scope, ".", probe_name}) begin
          probe_rows[probe] = row;
          probes[row]++;
        end
      end
    end
  endfunction

  function automatic string probe_path_of(input int row);
    foreach (probe_rows[probe]) begin
      if (probe_rows[probe] == row) begin
        return probe_paths[probe];
      end
    end
    return "";
  endfunction

  function automatic void note_edge(input int probe, input bit access, input bit write);
    int row;
    row = probe_rows[probe];
    if (row < 0) begin
      return;
    end
    if (shifting) begin
      scan_edges[row]++;
    end
    if (guarding && gates[row].rule == ON_PAIRING) begin
      reset_edges[row]++;
      reset_lane_edges[row][guard_lane]++;
    end
    if (!live) begin
      return;
    end
    live_edges[row]++;
    if (row == load_row) begin
      loads++;
    end
    if (!counting) begin
      return;
    end
    edges[row]++;
    if (row == load_row) begin
      load_cycles.push_back(cycle);
    end
    if (read_rows.exists(row) && access && !write) begin
      read_cycles.push_back(cycle);
    end
    if (gates[row].rule != ON_ACCESS) begin
      edge_cycles[row].push_back(cycle);
    end else if (access && write) begin
      writes[row]++;
    end else if (access) begin
      reads[row]++;
    end
  endfunction

endpackage
