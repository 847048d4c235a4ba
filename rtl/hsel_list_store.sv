module hsel_list_store
  import hsel_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                                clk,
  input  logic                                core_rst_n,
  input  logic [LANES-1:0]                    list_done,
  input  logic [LANES-1:0][RECORD_BITS-1:0]   list_record,
  input  logic [LANES-1:0][SEQ_BITS-1:0]      list_sequence,
  input  logic                                road_accepted,
  output logic                                list_written,
  output logic [8:0]                          outstanding,
  output logic                                list_sent,
  output logic                                fit_valid,
  output logic                                fit_last,
  output logic [BEAT_BITS-1:0]                fit_data,
  input  logic                                fit_ready
);

  // finishing lane
  logic [RECORD_BITS-1:0] done_record;
  logic [SEQ_BITS-1:0]    done_sequence;
  logic                   any_done;

  always_comb begin
    done_record = '0;
    done_sequence = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      done_record = done_record | (list_record[lane] & {RECORD_BITS{list_done[lane]}});
      done_sequence = done_sequence | (list_sequence[lane] & {SEQ_BITS{list_done[lane]}});
    end
  end

  assign any_done = |list_done;

  // list writer
  logic                   write_valid;
  logic [SEQ_BITS-1:0]    write_slot;
  logic [RECORD_BITS-1:0] write_record;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= any_done;
    end
  end

  always_ff @(posedge clk) begin
    if (any_done) begin
      write_slot <= done_sequence;
      write_record <= done_record;
    end
  end

  assign list_written = write_valid;

  // reader state
  logic                read_request;
  logic                read_room;
  logic                read_beat;
  logic [8:0]          read_count;
  logic [8:0]          written_count;
  logic                read_pending;
  logic                pending_last;
  logic                skid_valid;
  logic                skid_last;
  logic [BEAT_BITS-1:0] skid_data;

  // the counts run modulo 512, so that 256 roads written and unread still differ
  assign read_request = !write_valid & (written_count != read_count) & read_room;

  // banks
  logic                 bank0_enable;
  logic                 bank1_enable;
  logic [SEQ_BITS-1:0]  bank_address;
  logic [BEAT_BITS-1:0] bank0_read_data;
  logic [BEAT_BITS-1:0] bank1_read_data;

  assign bank0_enable = write_valid | (read_request & !read_beat);
  assign bank1_enable = write_valid | (read_request & read_beat);
  assign bank_address = write_valid ? write_slot : read_count[SEQ_BITS-1:0];

  hsel_list_ram u_bank0 (
    .clk         (clk),
    .chip_enable (bank0_enable),
    .write_enable(write_valid),
    .address     (bank_address),
    .write_data  (write_record[RECORD_BITS-1:BEAT_BITS]),
    .read_data   (bank0_read_data)
  );

  hsel_list_ram u_bank1 (
    .clk         (clk),
    .chip_enable (bank1_enable),
    .write_enable(write_valid),
    .address     (bank_address),
    .write_data  (write_record[BEAT_BITS-1:0]),
    .read_data   (bank1_read_data)
  );

  // read order
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      written_count <= '0;
      read_count <= '0;
      read_beat <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
      if (write_valid) begin
        written_count <= written_count + 1'b1;
      end
      if (read_request) begin
        read_beat <= !read_beat;
      end
      if (read_request & read_beat) begin
        read_count <= read_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      pending_last <= read_beat;
    end
  end

  // output register and skid buffer
  logic                 output_free;
  logic                 skid_load;
  logic                 output_load;
  logic                 fit_valid_next;
  logic                 skid_valid_next;
  logic [BEAT_BITS-1:0] pending_data;

  assign pending_data = pending_last ? bank1_read_data : bank0_read_data;
  assign output_free = !fit_valid | fit_ready;
  assign skid_load = read_pending & (skid_valid | !output_free);
  assign output_load = output_free & (skid_valid | read_pending);
  assign fit_valid_next = output_free ? (skid_valid | read_pending) : 1'b1;
  assign skid_valid_next = skid_load | (skid_valid & !output_free);

  // a read is issued only if its data will find a free register at the edge after the bank
  // read, whatever fit_ready does then, and the room is registered so that neither fit_ready
  // nor the skid state reaches the bank pins in the same cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fit_valid <= 1'b0;
      fit_last <= 1'b0;
      skid_valid <= 1'b0;
      read_room <= 1'b1;
    end else begin
      fit_valid <= fit_valid_next;
      skid_valid <= skid_valid_next;
      read_room <= !((fit_valid_next & skid_valid_next) | (fit_valid_next & read_request) | (skid_valid_next & read_request));
      if (output_load) begin
        fit_last <= skid_valid ? skid_last : pending_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      fit_data <= skid_valid ? skid_data : pending_data;
    end
  end

  // the skid data register loads on every read and counts only while skid_valid is set, which
  // keeps fit_ready off 129 enables
  always_ff @(posedge clk) begin
    if (read_pending) begin
      skid_data <= pending_data;
      skid_last <= pending_last;
    end
  end

  // outstanding roads
  logic sent;

  assign sent = fit_valid & fit_ready & fit_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      outstanding <= '0;
      list_sent <= 1'b0;
    end else begin
      list_sent <= sent;
      if (road_accepted & !sent) begin
        outstanding <= outstanding + 1'b1;
      end else if (!road_accepted & sent) begin
        outstanding <= outstanding - 1'b1;
      end
    end
  end

  // checks
  // The reset synchronizer has no reset and is unknown for its first two edges in simulation, so
  // the checks wait until the synchronized reset is known to be high.
  property skid_never_overflows;
    @(posedge clk) disable iff (core_rst_n !== 1'b1) !(read_pending & skid_valid & !output_free);
  endproperty

  property one_list_at_a_time;
    @(posedge clk) disable iff (core_rst_n !== 1'b1) (list_done & (list_done - 1'b1)) == '0;
  endproperty

  property outstanding_in_range;
    @(posedge clk) disable iff (core_rst_n !== 1'b1) !(road_accepted & !sent & (outstanding == 9'd256));
  endproperty

  assert property (skid_never_overflows);
  assert property (one_list_at_a_time);
  assert property (outstanding_in_range);

endmodule
