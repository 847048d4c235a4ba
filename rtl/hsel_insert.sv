module hsel_insert
  import hsel_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          new_valid,
  input  logic                          clear,
  input  entry_t                        new_entry,
  output entry_t [LIST_DEPTH-1:0]       entries,
  output logic   [LIST_DEPTH-1:0]       entry_valid
);

  logic [LIST_DEPTH-1:0] live;
  logic [LIST_DEPTH-1:0] not_worse;
  logic [LIST_DEPTH-1:0] same_tube;
  logic [LIST_DEPTH-1:0] match_above;
  logic                  match_seen;
  logic [LIST_DEPTH-1:0] take_new;
  logic [LIST_DEPTH-1:0] take_previous;
  logic [LIST_DEPTH-1:0] keep;

  // the first slot of a road starts from an empty list
  assign live = entry_valid & ~{LIST_DEPTH{clear}};

  // parallel compares against every entry
  always_comb begin
    for (int i = 0; i < LIST_DEPTH; i++) begin
      not_worse[i] = live[i] & (entries[i].score >= new_entry.score);
      same_tube[i] = live[i] & (entries[i].layer == new_entry.layer) & (entries[i].tube == new_entry.tube);
    end
  end

  // a match above entry i stops the shift there
  always_comb begin
    match_seen = 1'b0;
    for (int i = 0; i < LIST_DEPTH; i++) begin
      match_above[i] = match_seen;
      match_seen = match_seen | same_tube[i];
    end
  end

  // one-hot rank and per-entry shift select
  // A same-tube entry that is not worse sits above the rank, so match_above alone drops the new
  // hit and no separate drop term is needed in the loop.
  always_comb begin
    take_new[0] = new_valid & ~not_worse[0];
    take_previous[0] = 1'b0;
    for (int i = 1; i < LIST_DEPTH; i++) begin
      take_new[i] = new_valid & not_worse[i-1] & ~not_worse[i] & ~match_above[i];
      take_previous[i] = new_valid & ~not_worse[i-1] & ~match_above[i];
    end
    keep = ~(take_new | take_previous);
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= take_new[0] | (keep[0] & live[0]);
      for (int i = 1; i < LIST_DEPTH; i++) begin
        entry_valid[i] <= take_new[i] | (take_previous[i] & live[i-1]) | (keep[i] & live[i]);
      end
    end
  end

  // entry data
  always_ff @(posedge clk) begin
    entries[0] <= take_new[0] ? new_entry : entries[0];
    for (int i = 1; i < LIST_DEPTH; i++) begin
      entries[i] <= ({ENTRY_BITS{take_new[i]}} & new_entry)
                  | ({ENTRY_BITS{take_previous[i]}} & entries[i-1])
                  | ({ENTRY_BITS{keep[i]}} & entries[i]);
    end
  end

endmodule
