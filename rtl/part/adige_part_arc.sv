// Arc test of one ring for each length from SHORTEST to LONGEST.
module adige_part_arc #(
  parameter int PIXELS = 20,
  parameter int SHORTEST = 4,
  parameter int LONGEST = 8
) (
  input  logic [PIXELS-1:0][4:0]        rank,
  output logic [LONGEST-SHORTEST:0]     found
);

  // A pixel that is not live has rank PIXELS - 1, so the rank test alone leaves it out of every arc.
  for (genvar length = SHORTEST; length <= LONGEST; length++) begin : g_length
    logic [PIXELS-1:0] newer;
    logic [PIXELS-1:0] arc;

    for (genvar pixel = 0; pixel < PIXELS; pixel++) begin : g_pixel
      assign newer[pixel] = (rank[pixel] < 5'(length));
    end

    for (genvar first = 0; first < PIXELS; first++) begin : g_first
      logic [length-1:0] member;

      for (genvar offset = 0; offset < length; offset++) begin : g_member
        assign member[offset] = newer[(first + offset) % PIXELS];
      end

      assign arc[first] = &member;
    end

    assign found[length - SHORTEST] = |arc;
  end

endmodule
