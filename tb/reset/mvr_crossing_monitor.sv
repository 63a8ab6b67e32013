// Clock crossing monitor

// Every value that the reading side takes from a synchroniser while it uses
// it must be one that the writing side held at or after the reading clock's
// third edge back, and later than the value it took before. A value that
// the writing side never held is corrupted (several bits changed at once),
// an older one is lost. From a reverse crossing, whose writing side clears
// its pointer when it requests a flush, values are judged only while the
// writing side runs, and a change while it does not suspends the check until
// the reading side has stopped and started again. Before enable rises, at
// power-up, nothing is judged. A Gray pointer must also move forward, by at
// most MAX_STEP entries from one taken value to the next, so a pointer that a
// reset clears under a running reading side shows as a step back. A reading
// clock that a regional gate stopped may come back to a pointer that moved
// further, so the step is not judged across such a gap.
module mvr_crossing_monitor #(
    parameter int WIDTH = 9,
    parameter string NAME = "crossing",
    parameter bit REVERSE = 1'b0,
    parameter bit CLEARED = 1'b0,
    parameter int MAX_STEP = 0
) (
    input wire             enable,
    input wire             read_clk,
    input wire [WIDTH-1:0] source,
    input wire             source_running,
    input wire [WIDTH-1:0] synced,
    input wire             in_use
);

    localparam int HISTORY = 64;
    localparam realtime EDGE_MARGIN_NS = 0.05;

    logic [WIDTH-1:0] values [HISTORY];
    realtime times [HISTORY];
    longint count = 0;
    realtime edges [4];
    int edge_count = 0;
    bit was_in_use = 1'b0;
    longint last_index = -1;
    bit suspended = 1'b0;
    bit cleared = 1'b0;
    logic [WIDTH-1:0] last_taken;
    realtime shortest_gap_ns = 1.0e9;
    int since_gap = 4;

    int faults = 0;
    longint checks = 0;
    longint starts = 0;

    initial begin
        values[0] = source;
        times[0] = 0.0;
        count = 1;
    end

    // Record every value that the writing side holds. A reset stops the
    // writing side and clears its pointer in the same time step, so whether
    // it still runs is read a picosecond after the change.
    always @(source) begin
        values[count % HISTORY] = source;
        times[count % HISTORY] = $realtime;
        count++;
        if (source == '0 && !in_use)
            cleared = 1'b1;
        if (REVERSE) begin
            fork
                begin
                    #(0.001);
                    if (!source_running && in_use)
                        suspended = 1'b1;
                end
            join_none
        end
    end

    function automatic logic [WIDTH-1:0] binary(logic [WIDTH-1:0] gray);
        logic [WIDTH-1:0] value;
        value[WIDTH-1] = gray[WIDTH-1];
        for (int i = WIDTH - 2; i >= 0; i--)
            value[i] = value[i + 1] ^ gray[i];
        return value;
    endfunction

    function automatic void fault(string text);
        faults++;
        if (faults <= 5)
            $display("ERROR %0.3f ns: %s: %s", $realtime, NAME, text);
    endfunction

    // Find the newest value equal to the one taken that the writing side
    // still held at the window's start or set after it.
    function automatic longint find_held(logic [WIDTH-1:0] value, realtime window_ns);
        for (longint i = count - 1; i >= 0 && i > count - HISTORY; i--) begin
            if (i + 1 < count && times[(i + 1) % HISTORY] < window_ns)
                return -1;
            if (values[i % HISTORY] == value)
                return i;
        end
        return -1;
    endfunction

    always @(posedge read_clk) begin
        realtime window_ns;
        longint index;
        // a late synchroniser shows a value from before a gap for three edges more
        if (since_gap < 4)
            since_gap++;
        if (edge_count > 0) begin
            if ($realtime - edges[(edge_count - 1) % 4] < shortest_gap_ns)
                shortest_gap_ns = $realtime - edges[(edge_count - 1) % 4];
            if ($realtime - edges[(edge_count - 1) % 4] > 1.5 * shortest_gap_ns)
                since_gap = 0;
        end
        edges[edge_count % 4] = $realtime;
        edge_count++;
        if (!enable) begin
            was_in_use = 1'b0;
            if (source == '0)
                cleared = 1'b1;
        end else if (!in_use) begin
            if (was_in_use)
                cleared = 1'b0;
            if (source == '0)
                cleared = 1'b1;
            was_in_use = 1'b0;
        end else begin
            if (!was_in_use) begin
                starts++;
                last_index = -1;
                suspended = 1'b0;
                if (CLEARED && !cleared)
                    fault($sformatf("reading side starts on %h, which was not cleared since it stopped", synced));
            end
            was_in_use = 1'b1;
            if (edge_count >= 4 && !(REVERSE && (suspended || !source_running))) begin
                window_ns = edges[(edge_count - 4) % 4] - EDGE_MARGIN_NS;
                index = find_held(synced, window_ns);
                checks++;
                if (index < 0)
                    fault($sformatf("took %h, which the writing side did not hold in the last three edges (it holds %h)",
                                    synced, source));
                else if (index < last_index)
                    fault($sformatf("took %h after a newer value", synced));
                else if (MAX_STEP > 0 && last_index >= 0 && since_gap == 4
                         && WIDTH'(binary(synced) - binary(last_taken)) > WIDTH'(MAX_STEP))
                    fault($sformatf("pointer stepped from %h to %h", last_taken, synced));
                else
                    last_index = index;
                last_taken = synced;
            end
        end
    end

    function automatic void report();
        $display("monitor %-22s %8d checks, %5d starts, %0d faults", NAME, checks, starts, faults);
    endfunction

endmodule
