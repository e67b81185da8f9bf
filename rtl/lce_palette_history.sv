// Colour history of each lane, with the hits and misses of every group written into it.
module lce_palette_history #(
    parameter int LANES = 1
) (
    input  logic         clock,
    input  logic         stage_clock,        // clock gated by valid
    input  logic         reset_n,
    input  logic         scan_enable,
    input  logic         valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic         lane,               // read only with two lanes
    input  logic         read_lane,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic         first,
    input  logic         follows,            // the group one stage ahead is of the same lane
    input  logic [95:0]  pixels,
    input  logic [3:1]   distinct,
    input  logic [3:0]   indices,
    input  logic [63:0]  slot_matches,
    input  logic [15:0]  match_slots,
    input  logic [15:0]  previous_equal,
    output logic [383:0] read_colours,
    output logic [15:0]  read_occupied,
    output logic [95:0]  pixels_out,
    output logic [3:1]   distinct_out,
    output logic [3:0]   indices_out,
    output logic [3:0]   hits,
    output logic [15:0]  slots               // history slot of each pixel's colour
);

  logic [15:0] clobbered;                    // slots that the group one stage ahead wrote or emptied
  logic [3:0]  lane_pointer;
  logic [15:0] lane_occupied;

  // CORRECTION FOR THE GROUP ONE STAGE AHEAD
  // Its misses become hits at the slots it wrote, and hits on slots that it
  // overwrote or emptied are cancelled.
  logic [3:0]  previous_misses;
  logic [15:0] cancelled;
  logic [3:0]  new_hits;
  logic [15:0] hit_slots;

  assign previous_misses = {distinct_out, 1'b1} & ~hits;
  assign cancelled = follows ? clobbered : 16'd0;

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_pixel
    logic [3:0] late_hits;
    logic [3:0] late_slot;
    logic       early_hit;

    assign late_hits = follows ? (previous_equal[4*pixel+:4] & previous_misses) : 4'd0;
    assign early_hit = |(slot_matches[16*pixel+:16] & ~cancelled);

    always_comb begin
      late_slot = 4'd0;
      for (int other = 0; other < 4; other++) begin
        late_slot = late_slot | (late_hits[other] ? slots[4*other+:4] : 4'd0);
      end
    end

    assign new_hits[pixel] = early_hit || |late_hits;
    assign hit_slots[4*pixel+:4] = |late_hits ? late_slot : match_slots[4*pixel+:4];
  end

  // MISSES AT THE POINTER
  logic [3:0]  misses;
  logic [3:0]  base;
  logic [15:0] miss_slots;
  logic [15:0] new_slots;
  logic [63:0] writers;                      // bit 16i+s: pixel i is written to slot s
  logic [15:0] written;
  logic [3:0]  next_pointer;

  assign misses = {distinct, 1'b1} & ~new_hits;
  assign base = first ? 4'd0 : lane_pointer;

  assign miss_slots[3:0] = base;
  assign miss_slots[7:4] = base + 4'(misses[0]);
  assign miss_slots[11:8] = base + 4'(misses[0]) + 4'(misses[1]);
  assign miss_slots[15:12] = base + 4'(misses[0]) + 4'(misses[1]) + 4'(misses[2]);
  assign next_pointer = base + 4'(misses[0]) + 4'(misses[1]) + 4'(misses[2]) + 4'(misses[3]);

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_slot_of_pixel
    assign new_slots[4*pixel+:4] = new_hits[pixel] ? hit_slots[4*pixel+:4] : miss_slots[4*pixel+:4];

    for (genvar slot = 0; slot < 16; slot++) begin : g_writer
      assign writers[16*pixel+slot] = misses[pixel] && miss_slots[4*pixel+:4] == 4'(slot);
    end
  end

  assign written = writers[15:0] | writers[31:16] | writers[47:32] | writers[63:48];

  // SLOT CONTENTS
  logic [383:0] write_colours;

  for (genvar slot = 0; slot < 16; slot++) begin : g_write_colour
    always_comb begin
      write_colours[24*slot+:24] = 24'd0;
      for (int pixel = 0; pixel < 4; pixel++) begin
        write_colours[24*slot+:24] = write_colours[24*slot+:24] | (writers[16*pixel+slot] ? pixels[24*pixel+:24] : 24'd0);
      end
    end
  end

  // LANE STATE
  // Slot contents are clocked only when written, so each slot has its own gate.
  logic [15:0]  next_occupied;
  logic [383:0] colours [LANES];
  logic [15:0]  occupied [LANES];
  logic [3:0]   pointer [LANES];

  assign next_occupied = written | (first ? 16'd0 : lane_occupied);

  for (genvar lane_number = 0; lane_number < LANES; lane_number++) begin : g_lane
    logic        this_lane;
    logic [15:0] held_occupied;
    logic [3:0]  held_pointer;

    assign this_lane = LANES == 1 || lane == 1'(lane_number);

    always_ff @(posedge stage_clock or negedge reset_n) begin
      if (!reset_n) begin
        held_occupied <= '0;
        held_pointer <= '0;
      end else if (this_lane) begin
        held_occupied <= next_occupied;
        held_pointer <= next_pointer;
      end
    end

    assign occupied[lane_number] = held_occupied;
    assign pointer[lane_number] = held_pointer;

    for (genvar slot = 0; slot < 16; slot++) begin : g_slot
      logic        slot_clock;
      logic [23:0] content;

      lce_clock_gate u_gate (
          .clock      (clock),
          .enable     (valid && this_lane && written[slot]),
          .test_enable(scan_enable),
          .gated_clock(slot_clock)
      );

      always_ff @(posedge slot_clock or negedge reset_n) begin
        if (!reset_n) begin
          content <= '0;
        end else begin
          content <= write_colours[24*slot+:24];
        end
      end

      assign colours[lane_number][24*slot+:24] = content;
    end
  end

  if (LANES == 2) begin : g_two_lanes
    assign lane_pointer = lane ? pointer[1] : pointer[0];
    assign lane_occupied = lane ? occupied[1] : occupied[0];
    assign read_colours = read_lane ? colours[1] : colours[0];
    assign read_occupied = read_lane ? occupied[1] : occupied[0];
  end else begin : g_one_lane
    assign lane_pointer = pointer[0];
    assign lane_occupied = occupied[0];
    assign read_colours = colours[0];
    assign read_occupied = occupied[0];
  end

  // STAGE REGISTERS
  always_ff @(posedge stage_clock or negedge reset_n) begin
    if (!reset_n) begin
      clobbered <= '0;
      pixels_out <= '0;
      distinct_out <= '0;
      indices_out <= '0;
      hits <= '0;
      slots <= '0;
    end else begin
      clobbered <= written | {16{first}};
      pixels_out <= pixels;
      distinct_out <= distinct;
      indices_out <= indices;
      hits <= new_hits;
      slots <= new_slots;
    end
  end

endmodule
