#!/usr/bin/env python3
"""Summary table of a make signoff run."""

import argparse
import re
import sys
from pathlib import Path

VERDICT = re.compile(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$")
RESULT = re.compile(r"^[\w -]+: (PASS|FAIL)(?: \((.*)\))?\s*$")
FIGURES = {
    "utilization": re.compile(r"^(utilization after placement: .*)$"),
    "scan-sim": re.compile(r"^(\d+ cycles at .*)$"),
    "four-state-sim": re.compile(r"^four_state_tb: (.*)$"),
}


def read_pending(path):
    """Rows of the pending list whose key has no colon, by key."""
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            words = line.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def last_match(pattern, lines):
    for line in reversed(lines):
        match = pattern.match(line.strip())
        if match:
            return match
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--items", type=Path, required=True, help="folder of NAME.log and NAME.status")
    parser.add_argument("--pending", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("names", nargs="+")
    args = parser.parse_args()

    pending = read_pending(args.pending)
    rows = []
    verdicts = []
    for name in args.names:
        # An ECO's items carry its prefix, as sat-signoff does.
        kind = name.split("-", 1)[1] if name.startswith("sat-") else name
        log = args.items / f"{name}.log"
        status = args.items / f"{name}.status"
        lines = log.read_text(errors="replace").splitlines() if log.exists() else []
        code = status.read_text().strip() if status.exists() else ""
        result = "PASS" if code == "0" else "FAIL"
        figure = "-" if code == "0" else f"exit {code}" if code else "did not run"

        if kind == "signoff":
            match = last_match(VERDICT, lines)
            if match:
                verdicts.append(match.group(0))
                figure = match.group(0)
                result = {"PASS": "PASS", "OPEN": "OPEN"}.get(match.group(1), "FAIL")
            else:
                result = "FAIL"
                figure = "no verdict line"
                verdicts.append(f"{name}: no verdict line")
        else:
            match = last_match(RESULT, lines)
            extra = last_match(FIGURES[kind], lines) if kind in FIGURES else None
            parts = [found for found in (match and match.group(2), extra and extra.group(1)) if found]
            if parts:
                figure = ", ".join(parts)
            if result == "FAIL" and not match:
                errors = [line.strip() for line in lines if re.search(r"\b(Error|ERROR|error)\b", line)]
                if errors:
                    figure = errors[-1]
            if result == "FAIL" and name in pending:
                result = "OPEN"
                figure = f"{figure}; pending: {pending[name]}"
        rows.append((name, result, figure))

    width = max(len(name) for name, _, _ in rows)
    counts = {result: sum(1 for _, row_result, _ in rows if row_result == result) for result in ("PASS", "OPEN", "FAIL")}
    text = [f"{'item':{width}}  result  figure"]
    text += [f"{name:{width}}  {result:6}  {figure[:200]}" for name, result, figure in rows]
    text += [""] + [f"signoff verdict: {verdict}" for verdict in verdicts or ["no verdict"]]
    text += [f"make signoff: {counts['PASS']} passed, {counts['OPEN']} open, {counts['FAIL']} failed"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text) + "\n")
    print("\n".join(text))
    sys.exit(0 if counts["PASS"] == len(rows) else 1)


if __name__ == "__main__":
    main()
