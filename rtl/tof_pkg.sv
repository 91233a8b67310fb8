// ============================================================================
// tof_pkg.sv
// Shared types and constants of tof_depth
// ============================================================================

package tof_pkg;

    // Frame geometry
    localparam int WIDTH          = 640;
    localparam int BEATS_PER_ROW  = 320;
    localparam int MAX_HEIGHT     = 480;
    localparam int LIST_CAPACITY  = 512;
    localparam int ROW_SPACING    = 11;
    localparam int GUIDE_RING     = 51;
    localparam int GUIDE_KEEP     = 24;
    localparam int ROW_QUEUE      = 12;
    localparam int GUIDE_LOOKUPS  = 4;

    // Configuration of one frame, effective values
    typedef struct packed {
        logic [8:0]  height;
        logic [12:0] peak_threshold;
        logic [1:0]  match_window;
        logic [15:0] range_lsb;
        logic [15:0] fill_depth;
        logic [3:0]  guide_shift;
    } frame_cfg_t;

    // One accepted beat after the tap combiner
    typedef struct packed {
        logic               valid;
        logic               parity;
        logic               first;
        logic               last;
        logic [8:0]         y;
        logic [9:0]         x;
        logic signed [12:0] i0;
        logic signed [12:0] q0;
        logic signed [12:0] i1;
        logic signed [12:0] q1;
        logic [12:0]        amp0;
        logic [12:0]        amp1;
    } pixel_beat_t;

    // One detected peak
    typedef struct packed {
        logic        valid;
        logic        parity;
        logic [9:0]  x;
        logic [8:0]  y;
        logic [12:0] amp;
    } peak_t;

    // Lane load from the tracker
    typedef struct packed {
        logic       valid;
        logic       parity;
        logic [5:0] lane;
        logic [9:0] px;
        logic [8:0] py;
    } lane_load_t;

    // Measurement of one closed lane
    typedef struct packed {
        logic        valid;
        logic        parity;
        logic [5:0]  lane;
        logic [15:0] depth;
        logic [15:0] magnitude;
    } lane_result_t;

    // One word of a guide bin row
    typedef struct packed {
        logic        valid;
        logic        parity;
        logic [6:0]  row;
        logic [3:0]  index;
        logic [63:0] word;
    } guide_word_t;

    // One spot row handed to the densifier, or the end of a frame's rows
    typedef struct packed {
        logic       valid;
        logic       marker;
        logic       parity;
        logic [8:0] base;
        logic [8:0] first;
        logic [5:0] count;
    } row_entry_t;

    // Guide bin lookup of a written-back entry
    typedef struct packed {
        logic       valid;
        logic       parity;
        logic [6:0] row;
        logic [7:0] column;
    } guide_lookup_t;

    // One list entry read for the densifier
    typedef struct packed {
        logic        valid;
        logic        last;
        logic        measured;
        logic [3:0]  guide;
        logic [9:0]  x;
        logic [1:0]  y_low;
        logic [15:0] depth;
    } list_load_t;

endpackage
