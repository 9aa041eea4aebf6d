// Shared parameters and types

package prx_pkg;

    // Correlator size, set from the first synthesis count
    localparam int CORR_TAPS = 32;

    // Correlator output delay in samples, long enough to tag the frame start
    localparam int CORR_DELAY = 24;

    // Peak search window after the first threshold crossing, in samples
    localparam int PEAK_WINDOW = 16;

    // Estimator read latency on set B, request register to data
    localparam int B_READ_LATENCY = 3;

    typedef struct packed {
        logic [1:0] training_log2;
        logic       first_of_frame;
        logic       training;
        logic       first_training;
        logic [7:0] index;
        logic [4:0] gain;
        logic [2:0] slot;
        logic       impulse;
    } sym_info_t;

    typedef struct packed {
        sym_info_t  sym;
        logic [7:0] tone_map_count;
    } header_info_t;

    // Preamble signs, bit k set for +1, from x^7 + x^6 + 1 seeded with ones
    function automatic logic [127:0] preamble_signs();
        logic [6:0]   state;
        logic [127:0] signs;
        state = 7'h7f;
        for (int k = 0; k < 128; k++) begin
            signs[k] = state[6];
            state = {state[5:0], state[6] ^ state[5]};
        end
        return signs;
    endfunction

    // Training carrier signs, bit k set for +1, from x^9 + x^5 + 1 seeded with ones
    function automatic logic [511:0] training_signs();
        logic [8:0]   state;
        logic [511:0] signs;
        state = 9'h1ff;
        for (int k = 0; k < 512; k++) begin
            signs[k] = state[8];
            state = {state[7:0], state[8] ^ state[4]};
        end
        return signs;
    endfunction

endpackage
