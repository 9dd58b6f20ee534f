#!/usr/bin/env python3
# usage: frq_seeds.py OUTPUT_DIR [SEED...]

import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
TIME_LIMIT = 300
THREADS = "2"

MESSAGES = "frq_messages.m"
PIPE = "frq_response_pipe.m"

# each seed rewrites exact lines of one model, and the seeded model must stop on the named property
SEEDS = [
    # message model
    ("epoch_bit", MESSAGES, "completion of a request from before a link reset reached the host", [
        ("          part[p].stream[s].slot[i].stale := true;",
         "          part[p].stream[s].slot[i].stale := !part[p].stream[s].slot[i].stale;"),
        ("    part[p].rx_open := false;\n  end;",
         "    part[p].rx_open := true;\n  end;"),
    ]),
    ("stale_check_at_filter_only", MESSAGES, "completion of a request from before a link reset reached the host", [
        ("    part[p].stream[s].slot[d].state := P_QUEUED;\n    part[p].stream[s].arrive_ptr := next_slot(d);",
         "    if part[p].stream[s].slot[d].stale then\n"
         "      order[p][s].credits := order[p][s].credits + cost(k);\n"
         "      clear_pslot(part[p].stream[s].slot[d]);\n"
         "      if part[p].stream[s].tx_ptr = d then part[p].stream[s].tx_ptr := next_slot(d); endif;\n"
         "    else\n"
         "      part[p].stream[s].slot[d].state := P_QUEUED;\n"
         "    endif;\n"
         "    part[p].stream[s].arrive_ptr := next_slot(d);"),
        ("    if !part[p].stream[s].slot[x].stale then\n      assert",
         "    if true then\n      assert"),
    ]),
    ("link_reset_cuts_write", MESSAGES, "deadlock", [
        ("      part[p].stream[part[p].rx_stream].slot[part[p].rx_slot].data_held := true;\n"
         "      part[p].rx_write := false;",
         "      part[p].rx_write := false;"),
    ]),
    ("tag_hold_never_ends", MESSAGES, "deadlock", [
        ("    table[c][t].state = T_HELD & issues_in_flight(c, t) = 0", "    false"),
    ]),
    ("no_tag_hold", MESSAGES, "a free tag has no issue in flight", [
        ("      if table[c][t].retries = 0 then\n        clear_entry(table[c][t]);",
         "      if true then\n        clear_entry(table[c][t]);"),
    ]),
    ("reissue_bit_ignored", MESSAGES, "a write was performed twice", [
        ("      if i = 0 | !fabric[c][t].written then", "      if true then"),
    ]),
    ("timeout_before_write_performed", MESSAGES, "a write was performed twice", [
        ("    table[c][t].state = T_OUT\n"
         "    & !exists i: retry_t do\n"
         "        fabric[c][t].issue[i].valid & !fabric[c][t].issue[i].performed & i = table[c][t].retries\n"
         "      endexists\n",
         "    table[c][t].state = T_OUT\n"),
    ]),
    ("fabric_kept_through_core_reset", MESSAGES, "a free tag has no issue in flight", [
        ("procedure reset_core();", "procedure reset_core(keep_fabric: boolean);"),
        ("      for i: retry_t do\n"
         "        clear_issue(fabric[c][t].issue[i]);\n"
         "      endfor;\n"
         "      undefine fabric[c][t].written;",
         "      if !keep_fabric then\n"
         "        for i: retry_t do\n"
         "          clear_issue(fabric[c][t].issue[i]);\n"
         "        endfor;\n"
         "        undefine fabric[c][t].written;\n"
         "      endif;"),
        ("  reset_core();\n  core_reset_done := false;", "  reset_core(false);\n  core_reset_done := false;"),
        ("  reset_core();\n  core_reset_done := true;", "  reset_core(true);\n  core_reset_done := true;"),
    ]),

    # pipeline model: order check and stream state
    ("due_advances_at_start", PIPE, "candidate starts without queue credit", [
        ("      if advance[r] | finish[r] then\n        order[r].due := next_slot",
         "      if advance[r] | start[r] then\n        order[r].due := next_slot"),
    ]),
    ("bypass_without_credit", PIPE, "queue credits accounted", [
        ("          bypass_first[c] := entry[c].slot = order[s].due & !order[s].busy\n"
         "                             & order[s].credit >= need(entry[c].write);",
         "          bypass_first[c] := entry[c].slot = order[s].due & !order[s].busy;"),
    ]),
    ("second_beat_parks_behind_release", PIPE, "a busy stream has its last beat on the way", [
        ("          bypass_second[c] := first_bypassed[c];",
         "          bypass_second[c] := first_bypassed[c] & !release[c].head & !release[c].read.valid;"),
    ]),
    ("tag_freed_on_first_beat", PIPE, "a ROB line has one owner", [
        ("        done := (entry[c].write & check[c].first) | (!entry[c].write & !check[c].first);",
         "        done := check[c].first;"),
    ]),
    ("line_freed_with_tag", PIPE, "a row is queued or written, not both", [
        ("        if done then\n          clear_entry(table[c][check[c].tag]);",
         "        if done then\n"
         "          if !entry[c].write & line_owned[c][entry[c].line] then\n"
         "            line_owned[c][entry[c].line] := false;\n"
         "          endif;\n"
         "          clear_entry(table[c][check[c].tag]);"),
        ("        assert line_owned[c][direct[c].line] \"line freed twice\";\n", ""),
        ("        assert line_owned[c][out[c].line] \"line freed twice\";\n", ""),
        ("        assert line_owned[c][l] \"ROB row written after its line is freed\";\n", ""),
        ("invariant \"a ROB line has one owner\"\n"
         "  forall c: chan_t do forall l: line_t do line_owners_agree(c, l) endforall endforall;\n", ""),
        ("invariant \"a queued beat's line is owned\"\n"
         "  forall c: chan_t do forall e: park_t do\n"
         "    park[c][e].valid -> line_owned[c][park[c][e].line]\n"
         "  endforall endforall;\n", ""),
    ]),
    ("write_drops_credit_return", PIPE, "queue credits accounted", [
        ("        order[r].credit := take(kept, WRITE_CREDITS);",
         "        order[r].credit := take(order[r].credit, WRITE_CREDITS);"),
    ]),

    # pipeline model: park queue and ROB port
    ("release_while_park_full", PIPE, "ROB read and write in one cycle", [
        ("      issue[c] := cand[c].valid & !(!cand[c].write & full[c]) & room[c];",
         "      issue[c] := cand[c].valid & room[c];"),
    ]),
    ("port_kept_while_park_full", PIPE, "every request completes", [
        ("      read_slot := cand[c].valid & room[c] & !full[c];",
         "      read_slot := cand[c].valid & room[c];"),
    ]),
    ("park_hit_ignored", PIPE, "release reads a row before its beat is queued or written", [
        ("          if park[c][e].valid & park[c][e].line = l & park[c][e].beat = b then",
         "          if false then"),
    ]),
    ("park_hit_on_line_only", PIPE, "released data is not the beat parked for its row", [
        ("          if park[c][e].valid & park[c][e].line = l & park[c][e].beat = b then",
         "          if park[c][e].valid & park[c][e].line = l then"),
    ]),
    ("dropped_entry_written", PIPE, "ROB row written after its line is freed", [
        ("      if hit != PARK then\n        park[c][hit].valid := false;\n      endif;\n", ""),
    ]),

    # pipeline model: release path
    ("ready_ignores_credit", PIPE, "every request completes", [
        ("            ready[c][r] := (!order[r].busy & order[r].credit >= need(order[r].slot[g].write))",
         "            ready[c][r] := !order[r].busy"),
        ("      issue[c] := cand[c].valid & !(!cand[c].write & full[c]) & room[c];",
         "      issue[c] := cand[c].valid & !(!cand[c].write & full[c]) & room[c]\n"
         "                  & (cand[c].finish | order[cand[c].stream].credit >= need(cand[c].write));"),
        ("        elsif !order[s].busy then\n"
         "          assert order[s].credit >= need(cand[c].write) \"candidate starts without queue credit\";\n", ""),
    ]),
    ("ready_ignores_hold_queue", PIPE, "candidate whose due slot has not arrived", [
        ("          if release[c].hold[k].valid & release[c].hold[k].stream = r then\n"
         "            in_flight[c][r] := true;",
         "          if false then\n"
         "            in_flight[c][r] := true;"),
    ]),
    ("candidate_kept_without_pick", PIPE, "candidate not one-hot", [
        ("        for r: stream_t do\n"
         "          release[c].cand_hot[r] := pick_valid[c] & pick_stream[c] = r;\n"
         "        endfor;",
         "        if pick_valid[c] then\n"
         "          for r: stream_t do\n"
         "            release[c].cand_hot[r] := pick_stream[c] = r;\n"
         "          endfor;\n"
         "        endif;"),
    ]),
    ("hold_drops_entry_on_pop", PIPE, "a busy stream has its last beat on the way", [
        ("      if push[c] then\n        release[c].hold[release[c].hold_wr] := release[c].read;",
         "      if push[c] & !pop[c] then\n        release[c].hold[release[c].hold_wr] := release[c].read;"),
    ]),
    ("send_decided_from_check", PIPE, "queue credits accounted", [
        ("      own_send[c] := out[c].valid & !direct[c].valid;",
         "      own_send[c] := out[c].valid & !bypass[c];"),
    ]),
    ("last_beat_crosses_beside_bypassed_last_beat", PIPE, "two ROB line frees on one channel in a cycle", [
        ("      cross_send[c] := out[c].valid & direct[c].valid & !direct[o].valid & !out[o].valid\n"
         "                       & !(direct[c].second & out[c].finish);",
         "      cross_send[c] := out[c].valid & direct[c].valid & !direct[o].valid & !out[o].valid;"),
    ]),
]


def seeded(name, model, edits):
    text = open(os.path.join(HERE, model)).read()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit("seed %s: text to replace found %d times:\n%s" % (name, text.count(old), old))
        text = text.replace(old, new)
    return text


def failure(log):
    for line in log.splitlines():
        line = line.strip()
        if line.startswith("Assertion failed:"):
            return line.split(": ", 2)[-1]
        if line.startswith("invariant") or line.startswith("liveness") or line == "deadlock":
            return line
    return None


def main():
    out = sys.argv[1]
    chosen = sys.argv[2:]
    os.makedirs(out, exist_ok=True)
    missed = []
    for name, model, expected, edits in SEEDS:
        if chosen and name not in chosen:
            continue
        source = os.path.join(out, name + ".m")
        program = os.path.join(out, name)
        open(source, "w").write(seeded(name, model, edits))
        subprocess.run(["rumur", "--threads", THREADS, "--output", program + ".c", source],
                       check=True, stdout=subprocess.DEVNULL)
        subprocess.run(["cc", "-O2", "-mcx16", "-o", program, program + ".c", "-lpthread"], check=True)
        try:
            run = subprocess.run([program], capture_output=True, text=True, timeout=TIME_LIMIT)
            log = run.stdout + run.stderr
        except subprocess.TimeoutExpired as expired:
            log = (expired.stdout or b"").decode() + "\ntime limit reached\n"
        open(program + ".log", "w").write(log)
        found = failure(log)
        caught = "error(s) found" in log and found is not None and (expected is None or expected in found)
        print("%-46s %s" % (name, found if caught else "MISSED (%s)" % (found or "no error")))
        if not caught:
            missed.append(name)
    if missed:
        print("seeds missed: " + " ".join(missed))
        sys.exit(1)


if __name__ == "__main__":
    main()
