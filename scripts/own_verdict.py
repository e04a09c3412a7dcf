#!/usr/bin/env python3
import argparse
import re
import sys

ITEM_LINE = re.compile(r"^(PASS|FAIL) +([^:]*?) *(?::.*)?$")


def item_key(item):
    return re.sub(r"\s+", "_", item.strip().lower())


# A row names KEY.ITEM; None stands for a row without an item.
def pending_rows(path, key):
    items = []
    with open(path) as file:
        for line in file:
            match = re.match(re.escape(key) + r"(\.(\S*))?(\s|$)", line)
            if match:
                items.append(match.group(2) or None)
    return items


# A check with a verdict line is OPEN only when the items on its FAIL lines
# are exactly the items that its rows name. A check without one cannot list
# its misses.
def judge(check, log_lines, status, rows, end):
    key = check.replace("-", "_")
    failing_lines = [line for line in log_lines if line.startswith("FAIL")]
    if end is None:
        if rows:
            return "FAIL", [f"signoff/pending lists {len(rows)} rows under {key}, "
                            f"but {check} prints no items to list"], failing_lines
        if status == 0:
            return "PASS", [], []
        return "FAIL", [f"exit status {status}"], failing_lines

    reasons = []
    if None in rows:
        reasons.append(f"a row under {key} in signoff/pending names no item")
    listed = {item for item in rows if item is not None}
    ended = any(re.search(end, line) for line in log_lines)
    failing = []
    for line in log_lines:
        match = ITEM_LINE.match(line)
        if match and match.group(1) == "FAIL" and match.group(2):
            failing.append(item_key(match.group(2)))
    failing_set = set(failing)

    if status == 0:
        if not ended:
            reasons.append("it passed without its verdict line")
        if failing_set:
            reasons.append(f"it passed with failing items: {', '.join(sorted(failing_set))}")
        if listed:
            reasons.append(f"it passes, and signoff/pending still lists "
                           f"{', '.join(key + '.' + item for item in sorted(listed))}")
        if reasons:
            return "FAIL", reasons, failing_lines
        return "PASS", [], []

    if not ended:
        return "FAIL", reasons + [f"it stopped before its verdict line (exit status {status})"], \
            log_lines[-5:]
    if not failing_set:
        return "FAIL", reasons + [f"it failed (exit status {status}) without a failing item"], \
            log_lines[-5:]
    unlisted = sorted(failing_set - listed)
    stale = sorted(listed - failing_set)
    if unlisted:
        reasons.append("no row names " + ", ".join(key + "." + item for item in unlisted))
    if stale:
        reasons.append("rows name items that do not fail: "
                       + ", ".join(key + "." + item for item in stale))
    if reasons:
        return "FAIL", reasons, failing_lines
    return "OPEN", [f"{len(failing_set)} failing items, each listed in signoff/pending: "
                    + ", ".join(key + "." + item for item in sorted(failing_set))], failing_lines


def main():
    parser = argparse.ArgumentParser(description="Verdict of one own check of make signoff")
    parser.add_argument("--check", required=True, help="the check's make target")
    parser.add_argument("--log", required=True, help="the check's output")
    parser.add_argument("--status", required=True, type=int, help="the check's exit status")
    parser.add_argument("--pending", required=True, help="signoff/pending")
    parser.add_argument("--end", help="regular expression of the check's verdict line")
    parser.add_argument("--summary", help="file to which the verdict is appended")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as file:
            log_lines = file.read().splitlines()
        rows = pending_rows(arguments.pending, arguments.check.replace("-", "_"))
    except OSError as error:
        verdict, reasons, detail = "FAIL", [f"cannot read {error.filename}: {error.strerror}"], []
    else:
        verdict, reasons, detail = judge(arguments.check, log_lines, arguments.status, rows,
                                         arguments.end or None)
    text = [f"{verdict} {arguments.check}" + (": " + "; ".join(reasons) if reasons else "")]
    if verdict != "PASS":
        text += ["    " + line for line in detail[:10]]
        text.append(f"    log: {arguments.log}")
    print("\n".join(text))
    if arguments.summary:
        with open(arguments.summary, "a") as file:
            file.write("\n".join(text) + "\n")
    sys.exit(0 if verdict in ("PASS", "OPEN") else 1)


if __name__ == "__main__":
    main()
