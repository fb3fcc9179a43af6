# Route check on made-up router logs

import importlib.util
import json
import pathlib
import subprocess
import sys

import pytest

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "check_route.py"
spec = importlib.util.spec_from_file_location("check_route", SCRIPT)
check_route = importlib.util.module_from_spec(spec)
spec.loader.exec_module(check_route)


@pytest.mark.parametrize("line", [
    "[INFO DRT-0199]   Found 10 unrouted nets.",
    "Found 20 unrouted nets",
    "Found 120 unrouted nets",
    "Found 3 unrouted nets",
    "Found 1,024 unrouted nets",
    "unrouted nets remain",
])
def test_unrouted_count_fails(line):
    assert check_route.unrouted_lines(f"before\n{line}\nafter\n", "eco") == [line]


@pytest.mark.parametrize("line", [
    "Found 0 unrouted nets.",
    "eco: unrouted nets before none",
    "no word of that kind here",
])
def test_no_unrouted_net_passes(line):
    assert check_route.unrouted_lines(line, "eco") == []


def write_layout(folder, route_line):
    """A layout's reports that pass every item but the one under test"""
    logs = folder / "logs"
    logs.mkdir()
    (logs / "5_2_route.json").write_text(json.dumps({
        "detailedroute__route__drc_errors": 0, "detailedroute__antenna__violating__nets": 0}))
    (logs / "6_report.json").write_text(json.dumps({
        "finish__timing__setup__ws": 0.1, "finish__timing__hold__ws": 0.1,
        "finish__timing__setup__tns": 0.0, "finish__timing__hold__tns": 0.0}))
    route_log = logs / "5_2_route.log"
    route_log.write_text(f"[INFO DRT-0198] Complete detail routing.\n{route_line}\n")
    eco_log = logs / "5_4_eco.log"
    eco_log.write_text("eco: router violations 0 0\neco: unrouted nets none none\neco: antenna violations 0 0\n"
                       "eco: wrote 5_4_eco.odb\n")
    congestion = folder / "congestion.rpt"
    congestion.write_text("")
    pending = folder / "pending"
    pending.write_text("")
    return ["--logs", str(logs), "--route-log", str(route_log), "--congestion", str(congestion),
            "--eco-log", str(eco_log), "--pending", str(pending)]


@pytest.mark.parametrize("count, verdict", [(0, 0), (10, 1), (120, 1)])
def test_whole_check(tmp_path, count, verdict):
    arguments = write_layout(tmp_path, f"Found {count} unrouted nets.")
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == verdict
    assert ("FAIL flow_unrouted" in result.stdout) == bool(verdict)
