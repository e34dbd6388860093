// Transmitted bits, equalized samples and crosstalk for the canceller testbench.
package itc_stimulus_pkg;
  import itc_pkg::*;

  class itc_stimulus;
    bit [31:0] bits[];                         // transmitted bits, one word per symbol
    int target[3];
    int noise;
    int flip_permille;                         // tentative decision errors per thousand

    // CROSSTALK, amplitude in sample LSB from neighbor (track + side) at symbol offset
    int coupling_track[$];
    int coupling_side[$];                      // +1 east neighbor, -1 west neighbor
    int coupling_offset[$];
    int coupling_amplitude[$];

    function new(int symbols, int seed);
      void'($urandom(seed));
      bits = new[symbols + 512];
      foreach (bits[n])
        bits[n] = $urandom();
      target[0] = 40;
      target[1] = 80;
      target[2] = 40;
      noise = 2;
      flip_permille = 0;
    endfunction

    function void add_coupling(int track, int side, int offset, int amplitude);
      coupling_track.push_back(track);
      coupling_side.push_back(side);
      coupling_offset.push_back(offset);
      coupling_amplitude.push_back(amplitude);
    endfunction

    // Right lag j of track t at skew s, seen as a symbol offset of the east neighbor
    function void add_right_lag(int track, int skew, int lag, int amplitude);
      add_coupling(track, 1, skew + HALF_TAPS - lag, amplitude);
    endfunction

    function void add_left_lag(int track, int skew, int lag, int amplitude);
      add_coupling(track, -1, -skew + HALF_TAPS - 1 - lag, amplitude);
    endfunction

    function int level(int t, int n);
      if (n < 0 || n >= bits.size())
        return -1;
      return bits[n][t] ? 1 : -1;
    endfunction

    function void symbol(int n, output bit [319:0] samples, output bit [31:0] decisions);
      for (int t = 0; t < 32; t++) begin
        int value;
        value = target[0] * level(t, n) + target[1] * level(t, n - 1) + target[2] * level(t, n - 2);
        if (noise > 0)
          value += int'($urandom_range(2 * noise)) - noise;
        if (value > 511)
          value = 511;
        if (value < -512)
          value = -512;
        samples[10*t +: 10] = 10'(value);
      end
      foreach (coupling_track[i]) begin
        int t;
        int neighbor;
        int value;
        t = coupling_track[i];
        neighbor = t + coupling_side[i];
        if (neighbor >= 0 && neighbor < 32) begin
          value = int'($signed(samples[10*t +: 10])) + coupling_amplitude[i] * level(neighbor, n + coupling_offset[i]);
          if (value > 511)
            value = 511;
          if (value < -512)
            value = -512;
          samples[10*t +: 10] = 10'(value);
        end
      end
      decisions = bits[n];
      if (flip_permille > 0)
        for (int t = 0; t < 32; t++)
          if ($urandom_range(999) < flip_permille)
            decisions[t] = ~decisions[t];
    endfunction

  endclass

endpackage
