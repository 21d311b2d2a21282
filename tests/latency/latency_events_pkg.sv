// ------------------------------------------------------------------
// latency_events_pkg.sv
// Bank reads, lane outputs and egress transfers seen
// ------------------------------------------------------------------

package latency_events_pkg;

  typedef struct {
    realtime     at;
    int unsigned address;
    string       where;
  } bank_read_t;

  typedef struct {
    realtime     at;
    logic [15:0] a_bin;
    logic [15:0] b_bin;
    string       where;
  } lane_first_t;

  typedef struct {
    realtime     at;
    logic [63:0] data;
    logic        last;
  } transfer_t;

  bank_read_t  bank_reads [$];
  lane_first_t lane_firsts [$];
  transfer_t   transfers [$];

  function automatic void note_read(input realtime at, input int unsigned address, input string where);
    bank_reads.push_back('{at, address, where});
  endfunction

  function automatic void note_first(input realtime at, input logic [15:0] a_bin, input logic [15:0] b_bin,
                                     input string where);
    lane_firsts.push_back('{at, a_bin, b_bin, where});
  endfunction

  function automatic void note_transfer(input realtime at, input logic [63:0] data, input logic last);
    transfers.push_back('{at, data, last});
  endfunction

endpackage
