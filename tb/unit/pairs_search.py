#!/usr/bin/env python3
# ============================================================================
# pairs_search.py
# Search of dense event pairs for the collector's own-queue depths
# ============================================================================
# Writes, for part N of PARTS, a copy of the top smoke bench whose test pairs
# runs that part's share of the search family, and a monitor that prints, after
# each pair, the most entries held in each stage's own queue and each tile's
# survivor queue. run_pairs_search.sh builds and runs the parts and sums them
# up (Hillas engine specification, section 3.3).
#
# Family: event A lights rows a0 to 39 with five survivors in every stripe
# (5), six (6) or five with six in stripe k (50 + k), a0 from 25 to 35, and
# in the first kinds with or without two full rows ahead of its band; event B
# follows at once and lights its first 10 rows or all 40 in the same kinds.
import sys


def family():
    pairs = []
    for mode_a in (5, 6):
        for a0 in range(25, 36):
            for full in (0, 2):
                for mode_b in (5, 6):
                    for last_b in (39, 9):
                        pairs.append((mode_a, a0, 39, full, mode_b, last_b))
    for k in range(6):
        for a0 in (26, 27, 28, 29, 30, 31):
            for mode_b in (50 + k, 6):
                pairs.append((50 + k, a0, 39, 0, mode_b, 39))
    return pairs


MONITOR = """module pairs_monitor;
    integer own [0:5];
    integer tile [0:5];
    integer i;
    integer packets;
    initial begin
        packets = 0;
        for (i = 0; i < 6; i = i + 1) begin own[i] = 0; tile[i] = 0; end
    end
%s
    always @(posedge hillas_top_smoke_tb.clk) begin
        if (hillas_top_smoke_tb.pix_tvalid && hillas_top_smoke_tb.pix_tready && hillas_top_smoke_tb.pix_tlast) begin
            if (packets %% 2 == 1) begin
                $display("PAIRMAX %%0d own %%0d %%0d %%0d %%0d %%0d %%0d tile %%0d %%0d %%0d %%0d %%0d %%0d", packets / 2,
                         own[0], own[1], own[2], own[3], own[4], own[5], tile[0], tile[1], tile[2], tile[3], tile[4], tile[5]);
                for (i = 0; i < 6; i = i + 1) begin own[i] = 0; tile[i] = 0; end
            end
            packets = packets + 1;
        end
    end
endmodule
"""

STAGE = """    always @(posedge hillas_top_smoke_tb.clk) begin
        if (hillas_top_smoke_tb.dut.u_collector_%(k)d.own_count > own[%(k)d]) own[%(k)d] = hillas_top_smoke_tb.dut.u_collector_%(k)d.own_count;
        if (hillas_top_smoke_tb.dut.u_tile_%(k)d.u_queue.count > tile[%(k)d]) tile[%(k)d] = hillas_top_smoke_tb.dut.u_tile_%(k)d.u_queue.count;
    end
"""


def main():
    bench, out, part, parts = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    pairs = family()[part::parts]
    text = open(bench).read()
    start = text.index("    int pair_table")
    end = text.index("};", start)
    table = ",\n".join("        '{%d, %d, %d, %d, %d, %d}" % p for p in pairs)
    text = text[:start] + "    int pair_table [0:PAIRS-1][0:5] = '{\n" + table + "\n    " + text[end:]
    for old, new in (("localparam int PAIRS = 18;", "localparam int PAIRS = %d;" % len(pairs)),
                     ("MAX_EVENTS     = 64", "MAX_EVENTS     = %d" % (2 * len(pairs))),
                     ('#($test$plusargs("test=pairs") ? 4000000 : 1000000);',
                      '#($test$plusargs("test=pairs") ? 40000000 : 1000000);')):
        if text.count(old) != 1:
            sys.exit("pairs_search: the bench has no unique line '%s'" % old)
        text = text.replace(old, new)
    open("%s/bench_%d.sv" % (out, part), "w").write(text)
    open("%s/monitor.v" % out, "w").write(MONITOR % "".join(STAGE % {"k": k} for k in range(6)))
    open("%s/pairs_%d.txt" % (out, part), "w").write("".join("%d %d %d %d %d %d\n" % p for p in pairs))


if __name__ == "__main__":
    main()
