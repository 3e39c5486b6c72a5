"""Fails unless a sign-off run's report lists the given layout among its inputs with the layout's
present content, so that figures read from that run belong to this layout."""
import hashlib
import json
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: signoff_input.py REPORT_JSON LAYOUT")
    report_path, layout = sys.argv[1], sys.argv[2]
    try:
        with open(report_path) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"FAIL {report_path}: no list of inputs ({error})")
    with open(layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    recorded = inputs.get(layout)
    if recorded is None:
        sys.exit(f"FAIL {report_path}: {layout} is not among the run's inputs")
    if recorded != digest:
        sys.exit(f"FAIL {report_path}: the run read {layout} at {recorded[:16]}, the layout is now {digest[:16]}")
    print(f"{report_path}: the run read {layout} as it is now ({digest[:16]})")


if __name__ == "__main__":
    main()
