// Display output checker

module mvr_display_check (
    input wire       pix_clk,
    input wire [7:0] pix_data,
    input wire       pix_line_valid,
    input wire       pix_frame_valid
);

    `include "mvr_bench_picture.svh"

    localparam int LINE_CLOCKS = 800;
    localparam int FRAME_CLOCKS = 800 * 525;
    localparam int CANDIDATES = 8;
    localparam int RECORDS = 4096;
    localparam int GRACE_CLOCKS = 16;
    localparam int SHOWN_BACKGROUND = -1;
    localparam int SHOWN_NONE = -2;

    typedef struct {
        int link;
        int frame;
        int x0;
        int y0;
        int span_log2;
        int width;
        int height;
        int block_log2;
        int tag;
    } picture_t;

    // expected settings, set by the bench
    bit window_on [4];
    int window_column [4];
    int window_line [4];
    int window_zoom [4];
    picture_t candidates [4][CANDIDATES];
    int candidate_count [4];
    int backgrounds [2];

    // results: each frame record holds the tag of the candidate that each
    // window showed, SHOWN_BACKGROUND or SHOWN_NONE
    int errors = 0;
    int frames = 0;
    int epoch = 0;
    int shown [RECORDS][4];
    bit complete [RECORDS];
    int frame_epoch [RECORDS];
    realtime frame_start_ns [RECORDS];
    int frame_background [RECORDS];
    event frame_done;

    // raster state
    bit anchored = 1'b0;
    int clock_index = 0;
    int grace = GRACE_CLOCKS;
    realtime restart_deadline_ns = 0.0;
    bit deadline_armed = 1'b0;

    // per-frame matching state
    bit picture_ok [4][CANDIDATES];
    bit window_background_ok [4][2];
    bit outside_ok [2];
    string outside_miss [2];
    bit window_seen [4];
    int pixels_checked = 0;

    initial begin
        for (int w = 0; w < 4; w++) begin
            window_on[w] = 1'b0;
            window_column[w] = 0;
            window_line[w] = 0;
            window_zoom[w] = 0;
            candidate_count[w] = 0;
        end
        backgrounds[0] = 0;
        backgrounds[1] = 0;
    end

    function automatic void complain(string text);
        errors++;
        if (errors <= 10)
            $display("ERROR %0.1f ns: display: %s", $realtime, text);
    endfunction

    // bench interface
    function automatic void set_window(int w, bit on, int column, int line, int zoom);
        window_on[w] = on;
        window_column[w] = column;
        window_line[w] = line;
        window_zoom[w] = zoom;
    endfunction

    function automatic void add_candidate(int w, int link, int frame, int x0, int y0, int span_log2,
                                          int width, int height, int block_log2, int tag);
        picture_t entry;
        entry.link = link;
        entry.frame = frame;
        entry.x0 = x0;
        entry.y0 = y0;
        entry.span_log2 = span_log2;
        entry.width = width;
        entry.height = height;
        entry.block_log2 = block_log2;
        entry.tag = tag;
        if (candidate_count[w] == CANDIDATES) begin
            for (int c = 1; c < CANDIDATES; c++)
                candidates[w][c - 1] = candidates[w][c];
            candidate_count[w]--;
        end
        candidates[w][candidate_count[w]] = entry;
        candidate_count[w]++;
    endfunction

    function automatic void clear_candidates(int w);
        candidate_count[w] = 0;
    endfunction

    // The raster stops and restarts after a core or pixel reset, so the
    // frame in progress is judged as far as it got.
    function automatic void disturb();
        if (anchored)
            close_frame(1'b0);
        anchored = 1'b0;
        grace = GRACE_CLOCKS;
        deadline_armed = 1'b0;
    endfunction

    function automatic void expect_restart_by(realtime deadline_ns);
        restart_deadline_ns = deadline_ns;
        deadline_armed = 1'b1;
    endfunction

    // expected pixel of one candidate
    function automatic logic [7:0] candidate_pixel(picture_t entry, int i, int j);
        int x;
        int y;
        y = entry.y0 + (i << entry.span_log2);
        x = entry.x0 + (j << entry.span_log2);
        if (y >= entry.height || x >= entry.width)
            return 8'd0;
        return picture_pixel(entry.link, entry.frame, y, x, entry.block_log2);
    endfunction

    function automatic void open_frame();
        for (int w = 0; w < 4; w++) begin
            window_seen[w] = 1'b0;
            for (int c = 0; c < CANDIDATES; c++)
                picture_ok[w][c] = 1'b1;
            window_background_ok[w][0] = 1'b1;
            window_background_ok[w][1] = 1'b1;
        end
        outside_ok[0] = 1'b1;
        outside_ok[1] = 1'b1;
        outside_miss[0] = "";
        outside_miss[1] = "";
        pixels_checked = 0;
        if (frames < RECORDS) begin
            frame_start_ns[frames] = $realtime;
            frame_epoch[frames] = epoch;
        end
    endfunction

    // Each window must show one candidate, or the background, in every
    // pixel of the frame, and every other pixel the background.
    function automatic void close_frame(bit whole);
        int background;
        if (pixels_checked == 0)
            return;
        pixels_checked = 0;
        background = outside_ok[0] ? 0 : (outside_ok[1] ? 1 : -1);
        if (background < 0) begin
            complain($sformatf("frame %0d: pixels outside the windows are not one background level (%s, %s)",
                               frames, outside_miss[0], outside_miss[1]));
            background = 0;
        end
        if (frames < RECORDS) begin
            complete[frames] = whole;
            frame_background[frames] = backgrounds[background];
        end
        for (int w = 0; w < 4; w++) begin
            int pick;
            pick = SHOWN_NONE;
            if (window_seen[w]) begin
                for (int c = candidate_count[w] - 1; c >= 0 && pick == SHOWN_NONE; c--)
                    if (picture_ok[w][c])
                        pick = candidates[w][c].tag;
                if (pick == SHOWN_NONE && window_background_ok[w][background])
                    pick = SHOWN_BACKGROUND;
                if (pick == SHOWN_NONE)
                    complain($sformatf("frame %0d: window %0d shows neither a whole picture of source %0d nor the background",
                                       frames, w, w));
            end
            if (frames < RECORDS)
                shown[frames][w] = pick;
        end
        frames++;
        ->frame_done;
    endfunction

    function automatic void check_pixel(int line, int column);
        int w;
        w = -1;
        for (int k = 3; k >= 0; k--) begin
            int height;
            int width;
            height = window_zoom[k] != 0 ? 240 : 120;
            width = window_zoom[k] != 0 ? 320 : 160;
            if (window_on[k] && line >= window_line[k] && line < window_line[k] + height
                    && column >= 8 * window_column[k] && column < 8 * window_column[k] + width)
                w = k;
        end
        pixels_checked++;
        if (w < 0) begin
            for (int b = 0; b < 2; b++)
                if (pix_data != 8'(backgrounds[b]) && outside_ok[b]) begin
                    outside_ok[b] = 1'b0;
                    outside_miss[b] = $sformatf("%02x at line %0d column %0d", pix_data, line, column);
                end
            return;
        end
        window_seen[w] = 1'b1;
        for (int b = 0; b < 2; b++)
            if (pix_data != 8'(backgrounds[b]))
                window_background_ok[w][b] = 1'b0;
        for (int c = 0; c < candidate_count[w]; c++) begin
            int i;
            int j;
            if (!picture_ok[w][c])
                continue;
            i = (line - window_line[w]) >> window_zoom[w];
            j = (column - 8 * window_column[w]) >> window_zoom[w];
            if (pix_data != candidate_pixel(candidates[w][c], i, j))
                picture_ok[w][c] = 1'b0;
        end
    endfunction

    // Outputs change on the rising edge, so sample them on the falling one
    always @(negedge pix_clk) begin
        int line;
        int column;
        bit want_frame;
        bit want_line;
        if (!anchored) begin
            if (grace > 0) begin
                grace--;
            end else if (pix_frame_valid) begin
                anchored = 1'b1;
                clock_index = 0;
                epoch++;
                deadline_armed = 1'b0;
                open_frame();
            end else if (pix_line_valid || pix_data != 8'd0) begin
                complain($sformatf("output not quiet while the raster holds (line valid %b, data %02x)",
                                   pix_line_valid, pix_data));
            end
            if (!anchored && deadline_armed && $realtime > restart_deadline_ns) begin
                complain("the raster has not restarted in time");
                deadline_armed = 1'b0;
            end
        end
        if (anchored) begin
            line = clock_index / LINE_CLOCKS;
            column = clock_index % LINE_CLOCKS;
            want_frame = line < 480;
            want_line = want_frame && column < 640;
            if (pix_frame_valid != want_frame || pix_line_valid != want_line)
                complain($sformatf("line %0d clock %0d: frame valid %b line valid %b, expected %b %b",
                                   line, column, pix_frame_valid, pix_line_valid, want_frame, want_line));
            if (want_line)
                check_pixel(line, column);
            else if (pix_data != 8'd0)
                complain($sformatf("line %0d clock %0d: pixel %02x outside the active pixels", line, column, pix_data));
            if (line == 479 && column == 639)
                close_frame(1'b1);
            clock_index++;
            if (clock_index == FRAME_CLOCKS) begin
                clock_index = 0;
                open_frame();
            end
        end
    end

endmodule
