import argparse
import sys

COLUMNS = ["port", "direction", "setup", "setup_no_credit", "hold", "hold_no_credit"]
CHECKS = ["setup", "hold"]


def read_slacks(path):
    try:
        with open(path) as table:
            lines = table.read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL read: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        sys.exit(f"FAIL read: {path} has no header {' '.join(COLUMNS)}")
    ports = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[1] not in ("input", "output") or fields[0] in ports:
            sys.exit(f"FAIL read: {path}:{number}: line not understood: {line}")
        row = {"direction": fields[1]}
        for name, text in zip(COLUMNS[2:], fields[2:]):
            try:
                row[name] = None if text == "none" else float(text)
            except ValueError:
                sys.exit(f"FAIL read: {path}:{number}: {name} is no number: {text}")
        ports[fields[0]] = row
    if not ports:
        sys.exit(f"FAIL read: {path} lists no port")
    return ports


def worst(ports, direction, column):
    values = [(row[column], port) for port, row in ports.items()
              if row["direction"] == direction and row[column] is not None]
    return min(values) if values else (None, "")


def show(value):
    return "none" if value is None else f"{value:9.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("project")
    parser.add_argument("resolved")
    parser.add_argument("--tolerance", type=float, default=0.5, help="ps")
    parser.add_argument("--label", default="")
    options = parser.parse_args()

    project = read_slacks(options.project)
    resolved = read_slacks(options.resolved)
    failures = []
    if set(project) != set(resolved):
        missing = sorted(set(project) ^ set(resolved))
        failures.append(f"ports: {len(missing)} timed in one file only, {' '.join(missing[:5])}")

    # PORT BY PORT
    # Plain delays get no reconvergence credit, so the resolved slack is
    # held to the project's slack without it.

    largest = {"setup": (0.0, ""), "hold": (0.0, "")}
    for port in sorted(set(project) & set(resolved)):
        before, after = project[port], resolved[port]
        if before["direction"] != after["direction"]:
            failures.append(f"{port}: {before['direction']} against {after['direction']}")
            continue
        for check in CHECKS:
            bare, plain = before[check + "_no_credit"], after[check]
            if (bare is None) != (plain is None):
                failures.append(f"{port} {check}: {show(bare)} against {show(plain)}, timed in one only")
                continue
            if plain is None:
                continue
            if abs(after[check + "_no_credit"] - plain) > 0.001:
                failures.append(f"{port} {check}: the resolved SDC takes a credit of "
                                f"{plain - after[check + '_no_credit']:.3f} ps")
            if abs(plain - bare) > options.tolerance:
                failures.append(f"{port} {check}: resolved {plain:.3f} ps, project {bare:.3f} ps "
                                f"without credit, {plain - bare:+.3f}")
            credit = before[check] - bare
            if credit > largest[check][0]:
                largest[check] = (credit, port)

    # WORST BY GROUP

    print(f"worst port slacks {options.label} (ps): project as timed, project without credit, resolved")
    for direction in ("input", "output"):
        for check in CHECKS:
            timed, _ = worst(project, direction, check)
            bare, _ = worst(project, direction, check + "_no_credit")
            plain, port = worst(resolved, direction, check)
            print(f"  {direction:6} {check:5} {show(timed)} {show(bare)} {show(plain)}  {port}")
    for check in CHECKS:
        credit, port = largest[check]
        print(f"  largest {check} credit in the project SDC: {credit:.2f} ps {port}")

    for failure in failures:
        print(f"FAIL {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} port slacks {options.label}: {len(project)} ports, {len(failures)} "
          f"difference{'' if len(failures) == 1 else 's'} over {options.tolerance} ps")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
