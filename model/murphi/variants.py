#!/usr/bin/env python3
import pathlib
import subprocess
import sys

USAGE = """usage: variants.py order SOURCE OUTPUT
       variants.py mutants MODEL_DIR BUILD_DIR THREADS TIME_LIMIT"""

# one queue pair with reads and fences, posting without a bound
ORDER = [
    ("  QPS: 2;", "  QPS: 1;"),
    ("  FIRST_POSTS: 5;", "  FIRST_POSTS: 0;"),
    ("  FIRST_READS: false;", "  FIRST_READS: true;"),
]

# name, model, configuration, edits, message the checker must report
MUTANTS = [
    ("count_raised_on_leave", "wqf_messages", "order", [
        ("""    if w.kind = READ then
      qp[q].unret := qp[q].unret + 1;
    end;
    wqe_queue""", """    wqe_queue"""),
        ("""    host[q].unret := host[q].unret + 1;
    top_unret := top_unret + 1;""", """    host[q].unret := host[q].unret + 1;
    top_unret := top_unret + 1;
    qp[q].unret := qp[q].unret + 1;"""),
    ], "fenced WQE left with reads or atomics unretired"),

    ("requests_taken_while_draining", "wqf_messages", "collision", [
        ("  req_count > 0 & !draining()", "  req_count > 0"),
    ], "tag reused while outstanding"),

    ("stale_retires_not_counted", "wqf_messages", "order", [
        ("  stale_ret := stale_ret + top_unret;", "  stale_ret := 0;"),
    ], "the slice count covers the reads out"),

    ("discard_before_last_beat", "wqf_messages", "order", [
        ("""    & chunk[qp[q].list[0]].done
  ==>""", "  ==>"),
        ("""    assert !tag[c].out "chunk freed while its tag is outstanding";
""", ""),
    ], "a live tag belongs to its owner"),

    ("rewrite_while_holding_chunks", "wqf_messages", "order", [
        ("""    & qp[q].held = 0 & wqe_count = 0
  ==>""", "  ==>"),
    ], "chunks follow the fetch index"),

    ("discard_by_error_bit", "wqf_messages", "order", [
        ("""    qp[q].held > 0
    & qp[q].head_pos >= chunk[qp[q].list[0]].discard""", """    qp[q].held > 0
    & (qp[q].head_pos >= chunk[qp[q].list[0]].discard | qp[q].failed)"""),
        ("  if pos >= chunk[c].discard | chunk[c].slot[pos].state != FULL then",
         "  if qp[q].failed | pos >= chunk[c].discard | chunk[c].slot[pos].state != FULL then"),
    ], "WQE ahead of the failed one discarded"),

    ("register_write_replaces_flags", "wqf_context", None, [
        ("""    x.enable := op.enable;
    x.failed := false;""", """    x.enable := op.enable;
    x.failed := false;
    x.poll_out := false;
    x.waiting := false;"""),
    ], "poll_out matches the poll slots"),

    ("operation_every_cycle", "wqf_context", None, [
        ("""    if write_next then
      write_cycle();
    else
      read_cycle();
      grant_cycle();
    end;""", """    if write_next then
      write_cycle();
    end;
    if !write_next then
      read_cycle();
      grant_cycle();
    end;"""),
        ("""  if chosen then
    data := sram[current.qp];""", """  if chosen then
    data := sram_before[current.qp];"""),
        ("  data: ctx_t;", """  data: ctx_t;
  sram_before: array [qp_t] of ctx_t;"""),
        ("  ghost := sram;", """  ghost := sram;
  sram_before := sram;"""),
        ("""  begin
    if write_next then""", """  begin
    sram_before := sram;
    if write_next then"""),
    ], "operation read a context word without the previous write"),

    ("grant_without_request_place", "wqf_context", None, [
        ("""      take_chunk(q, GRANTED);
      credits := credits - 1;""", "      take_chunk(q, GRANTED);"),
        ("""      use_granted(q);
    else""", """      use_granted(q);
      assert credits > 0 "advance without a request place";
      credits := credits - 1;
    else"""),
        ("""    give_back(q);
    credits := credits + 1;""", "    give_back(q);"),
    ], "advance without a request place"),

    ("poll_error_keeps_waiting", "wqf_context", None, [
        ("""      x.failed := true;
      x.waiting := false;
    else""", """      x.failed := true;
    else"""),
        ("""    if current.status_error then
      wait_set[q] := false;
    end;""", ""),
    ], "a queue pair in error holds no waiting place"),

    ("advance_ignores_error", "wqf_context", None, [
        ("    if has_grant & x.waiting & x.enable & !x.failed & x.seen > 0 then",
         "    if has_grant & x.seen > 0 then"),
    ], "read request for a queue pair that is disabled or in error"),
]


def edit(text, edits, label):
    for old, new in edits:
        if text.count(old) != 1:
            sys.exit(f"{label}: edit does not match the model exactly once: {old.splitlines()[0]!r}")
        text = text.replace(old, new)
    return text


def run_mutants(model_dir, build_dir, threads, limit):
    build_dir.mkdir(parents=True, exist_ok=True)
    survivors = []
    for name, model, config, edits, message in MUTANTS:
        text = (model_dir / f"{model}.m").read_text()
        if config == "order":
            text = edit(text, ORDER, name)
        text = edit(text, edits, name)
        source = build_dir / f"{name}.m"
        source.write_text(text)
        result = subprocess.run(
            [str(model_dir / "run_model.sh"), str(source), str(build_dir), threads, limit],
            capture_output=True, text=True)
        log = (build_dir / f"{name}.log")
        found = log.exists() and message in log.read_text()
        if result.returncode != 0 and found:
            print(f"{name}: rejected as expected ({message})")
        else:
            print(f"{name}: NOT rejected with '{message}'")
            print(result.stdout + result.stderr)
            survivors.append(name)
    if survivors:
        sys.exit(f"mutants not rejected: {' '.join(survivors)}")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "order":
        text = pathlib.Path(sys.argv[2]).read_text()
        pathlib.Path(sys.argv[3]).write_text(edit(text, ORDER, "order"))
    elif len(sys.argv) == 6 and sys.argv[1] == "mutants":
        run_mutants(pathlib.Path(sys.argv[2]).resolve(), pathlib.Path(sys.argv[3]).resolve(),
                    sys.argv[4], sys.argv[5])
    else:
        sys.exit(USAGE)


if __name__ == "__main__":
    main()
