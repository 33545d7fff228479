// Shared constants

package vtx_pkg;

  // sizes
  localparam int TRACKS = 384;
  localparam int PROTOS = 16;
  localparam int SLOT_BANKS = 6;
  localparam int BANK_WORDS = 64;
  localparam int MAX_SWEEPS = 32;

  // split rule
  localparam int DELTA = 16;
  localparam int SHIFT_BOUND = 2;
  localparam int SEPARATION = 64;

  // split threshold factor, 2^16 / (2 ln2)
  localparam logic [15:0] TS_FACTOR = 16'd47274;

  // exp2 table: round(2^16 * 2^(-j/64)) for j = 0 to 63
  localparam logic [16:0] EXP_TAB [64] = '{
    17'd65536, 17'd64830, 17'd64132, 17'd63441, 17'd62757, 17'd62081, 17'd61413, 17'd60751,
    17'd60097, 17'd59449, 17'd58809, 17'd58176, 17'd57549, 17'd56929, 17'd56316, 17'd55709,
    17'd55109, 17'd54515, 17'd53928, 17'd53347, 17'd52773, 17'd52204, 17'd51642, 17'd51085,
    17'd50535, 17'd49991, 17'd49452, 17'd48920, 17'd48393, 17'd47871, 17'd47356, 17'd46846,
    17'd46341, 17'd45842, 17'd45348, 17'd44859, 17'd44376, 17'd43898, 17'd43425, 17'd42958,
    17'd42495, 17'd42037, 17'd41584, 17'd41136, 17'd40693, 17'd40255, 17'd39821, 17'd39392,
    17'd38968, 17'd38548, 17'd38133, 17'd37722, 17'd37316, 17'd36914, 17'd36516, 17'd36123,
    17'd35734, 17'd35349, 17'd34968, 17'd34591, 17'd34219, 17'd33850, 17'd33486, 17'd33125
  };

  // exp2 table steps: EXP_TAB[j] - EXP_TAB[j+1], EXP_TAB[64] = 32768
  localparam logic [9:0] EXP_DIF [64] = '{
    10'd706, 10'd698, 10'd691, 10'd684, 10'd676, 10'd668, 10'd662, 10'd654,
    10'd648, 10'd640, 10'd633, 10'd627, 10'd620, 10'd613, 10'd607, 10'd600,
    10'd594, 10'd587, 10'd581, 10'd574, 10'd569, 10'd562, 10'd557, 10'd550,
    10'd544, 10'd539, 10'd532, 10'd527, 10'd522, 10'd515, 10'd510, 10'd505,
    10'd499, 10'd494, 10'd489, 10'd483, 10'd478, 10'd473, 10'd467, 10'd463,
    10'd458, 10'd453, 10'd448, 10'd443, 10'd438, 10'd434, 10'd429, 10'd424,
    10'd420, 10'd415, 10'd411, 10'd406, 10'd402, 10'd398, 10'd393, 10'd389,
    10'd385, 10'd381, 10'd377, 10'd372, 10'd369, 10'd364, 10'd361, 10'd357
  };

  // bank owner per slot
  localparam logic [1:0] OWNER_NONE = 2'd0;
  localparam logic [1:0] OWNER_LOAD = 2'd1;
  localparam logic [1:0] OWNER_LANES = 2'd2;
  localparam logic [1:0] OWNER_OUT = 2'd3;

  // configuration reset values
  localparam logic [31:0] T_START_RESET = 32'h0100_0000;
  localparam logic [31:0] T_STOP_RESET = 32'h0000_0100;
  localparam logic [15:0] COOL_RESET = 16'hC000;
  localparam logic [31:0] CUTOFF_RESET = 32'h0000_4000;
  localparam logic [5:0] CAP_RESET = 6'd32;

  // block identifier and revision, LANES in the low byte
  localparam logic [23:0] BLOCK_ID = 24'h5654_02;

endpackage
