// ============================================================================
// park_store.sv: parked-request SRAMs, free maps and list port
// ============================================================================

module park_store (
  input  logic        clk,
  input  logic        rst,

  // slots offered to the loop
  output logic [9:0]  free_count,
  output logic [8:0]  first_slot,
  output logic [8:0]  second_slot,

  // loop outcome
  input  logic        take_first,
  input  logic        take_second,
  input  logic [8:0]  append_slot,
  input  logic [6:0]  record_slot,
  input  logic [3:0]  record_lanes,
  input  logic [39:0] record_offsets,

  // slots returned
  input  logic        release_record,
  input  logic [8:0]  release_record_slot,
  input  logic        release_tail,
  input  logic [8:0]  release_tail_slot,

  // replay read
  input  logic        read_request,
  input  logic [8:0]  read_slot,
  output logic [59:0] read_data,
  output logic [1:0]  write_busy
);

  // ==========================================================================
  // Free maps
  // ==========================================================================

  // Slot s is row s[8:1] of SRAM s[0]. A set bit marks a free slot.
  logic [255:0] free_map   [2];
  logic [8:0]   sram_count [2];

  // bit i is the OR of bits i and below, built as a prefix tree
  function automatic logic [255:0] up_or(input logic [255:0] map);
    logic [255:0] spread;
    spread = map;
    for (int step = 1; step < 256; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [255:0] down_or(input logic [255:0] map);
    logic [255:0] spread;
    spread = map;
    for (int step = 1; step < 256; step = step * 2) begin
      spread = spread | (spread >> step);
    end
    return spread;
  endfunction

  function automatic logic [7:0] encode(input logic [255:0] onehot);
    logic [7:0] row;
    row = '0;
    for (int i = 0; i < 256; i++) begin
      row = row | ({8{onehot[i]}} & 8'(i));
    end
    return row;
  endfunction

  // lowest and highest free row of each SRAM, kept one-hot for the update
  logic [255:0] low  [2];
  logic [255:0] high [2];

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      low[sram]  = free_map[sram] & ~(up_or(free_map[sram]) << 1);
      high[sram] = free_map[sram] & ~(down_or(free_map[sram]) >> 1);
    end
  end

  // slot choice, with every row encoded before the SRAM is chosen
  logic       first_sram;
  logic       other_sram;
  logic       other_empty;
  logic [7:0] low_row  [2];
  logic [7:0] high_row [2];

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      low_row[sram]  = encode(low[sram]);
      high_row[sram] = encode(high[sram]);
    end
  end

  assign first_sram  = sram_count[1] > sram_count[0];
  assign other_sram  = !first_sram;
  assign other_empty = sram_count[other_sram] == '0;
  assign first_slot  = {low_row[first_sram], first_sram};

  always_comb begin
    if (other_empty) begin
      second_slot = {high_row[first_sram], first_sram};
    end else begin
      second_slot = {low_row[other_sram], other_sram};
    end
  end

  // The counts are formed for every outcome of the loop and the replay take,
  // which both settle late, and picked by them at the end.
  function automatic logic [8:0] count_after(input logic [8:0] base, input logic [1:0] taken,
                                             input logic given);
    logic [8:0] choice [6];
    choice[0] = base;
    choice[1] = base - 9'd1;
    choice[2] = base - 9'd2;
    choice[3] = base + 9'd1;
    choice[4] = base;
    choice[5] = base - 9'd1;
    return given ? choice[3'd3 + 3'(taken)] : choice[3'(taken)];
  endfunction

  function automatic logic [9:0] total_after(input logic [9:0] base, input logic [1:0] taken,
                                             input logic given);
    logic [9:0] choice [6];
    choice[0] = base;
    choice[1] = base - 10'd1;
    choice[2] = base - 10'd2;
    choice[3] = base + 10'd1;
    choice[4] = base;
    choice[5] = base - 10'd1;
    return given ? choice[3'd3 + 3'(taken)] : choice[3'(taken)];
  endfunction

  logic [1:0] take_low;
  logic [1:0] take_high;
  logic [1:0] give_record;
  logic [1:0] give_tail;

  always_comb begin
    for (int sram = 0; sram < 2; sram++) begin
      take_low[sram]    = (take_first && first_sram == sram[0])
                       || (take_second && other_sram == sram[0] && !other_empty);
      take_high[sram]   = take_second && first_sram == sram[0] && other_empty;
      give_record[sram] = release_record && release_record_slot[0] == sram[0];
      give_tail[sram]   = release_tail && release_tail_slot[0] == sram[0];
    end
  end


  always_ff @(posedge clk) begin
    if (rst) begin
      free_map[0]   <= '1;
      free_map[1]   <= '1;
      sram_count[0] <= 9'd256;
      sram_count[1] <= 9'd256;
      free_count    <= 10'd512;
    end else begin
      for (int sram = 0; sram < 2; sram++) begin
        logic [255:0] map;
        map = free_map[sram];
        map = map & ~({256{take_low[sram]}} & low[sram]);
        map = map & ~({256{take_high[sram]}} & high[sram]);
        map = map | ({256{give_record[sram]}} & (256'(1) << release_record_slot[8:1]));
        map = map | ({256{give_tail[sram]}} & (256'(1) << release_tail_slot[8:1]));
        free_map[sram]   <= map;
        sram_count[sram] <= count_after(sram_count[sram] + 9'(give_tail[sram]),
                                        2'(take_low[sram]) + 2'(take_high[sram]),
                                        give_record[sram]);
      end
      free_count <= total_after(free_count + 10'(release_tail),
                                2'(take_first) + 2'(take_second), release_record);
    end
  end

  // ==========================================================================
  // Record write, one cycle after the loop
  // ==========================================================================

  logic        write_valid;
  logic [8:0]  write_slot;
  logic [59:0] write_record;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= take_first;
    end
  end

  always_ff @(posedge clk) begin
    if (take_first) begin
      if (take_second) begin
        write_slot   <= first_slot;
        write_record <= {second_slot, record_slot, record_lanes, record_offsets};
      end else begin
        write_slot   <= append_slot;
        write_record <= {first_slot, record_slot, record_lanes, record_offsets};
      end
    end
  end

  assign write_busy[0] = write_valid && !write_slot[0];
  assign write_busy[1] = write_valid && write_slot[0];

  // ==========================================================================
  // SRAM ports
  // ==========================================================================

  // The record write owns its SRAM for the cycle, and replay_engine reads
  // only an SRAM that write_busy leaves idle.
  logic [63:0] sram_data [2];
  logic        read_sram;

  for (genvar sram = 0; sram < 2; sram++) begin : g_sram
    logic       read;
    logic [7:0] address;

    assign read    = read_request && read_slot[0] == sram[0];
    assign address = write_busy[sram] ? write_slot[8:1] : read_slot[8:1];

    sram_256x64 u_sram (
      .clk        (clk),
      .enable     (write_busy[sram] || read),
      .write      (write_busy[sram]),
      .address    (address),
      .write_data ({4'b0, write_record}),
      .read_data  (sram_data[sram])
    );
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_sram <= read_slot[0];
    end
  end

  assign read_data = sram_data[read_sram][59:0];

  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(read_request && write_busy[read_slot[0]]));

endmodule
