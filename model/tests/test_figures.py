# ============================================================================
# test_figures.py
# figures.py table and its exit code
# ============================================================================
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "figures.py")


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, "--cycles", "160", *arguments],
                          capture_output=True, text=True, timeout=60)


def figures(output):
    values = {}
    for line in output.splitlines():
        if line.startswith("FIGURE "):
            name, value = line.split()[1:3]
            values[name] = float(value)
    return values


def test_figures_meet_the_limits():
    result = run()
    assert result.returncode == 0, result.stdout + result.stderr
    assert figures(result.stdout) == {
        "dispatch_per_cycle": 8.0,
        "issue_per_cycle": 8.0,
        "slot_to_entry_cycles": 6,
        "wakeup_to_select_cycles": 1,
        "transfer_to_issue_cycles": 8,
    }


def test_figures_exit_non_zero_on_a_missed_limit():
    result = run("--fifo-groups", "5")
    assert result.returncode == 1
    assert "MISS" in result.stdout
    assert figures(result.stdout)["dispatch_per_cycle"] < 8.0
