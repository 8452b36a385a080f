import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "handoff"


def gather(out, run, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "scripts" / "handoff_folder.py"),
                           "--level", "blk", "--run", run, "--out", str(out), *map(str, arguments)],
                          capture_output=True, text=True)


def test_folder_holds_views_and_manifest(tmp_path):
    out = tmp_path / "blk"
    spef = CASE / "blk_rc.txt"
    result = gather(out, "top-9", "--database", CASE / "blk.lef", f"blk.lef={CASE / 'blk.lef'}",
                    f"blk_ss.lib={CASE / 'blk_ss.lib'}", f"blk_ss.spef={spef}", f"blk_ff.spef={spef}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert sorted(path.name for path in out.iterdir()) == ["blk.lef", "blk_ff.spef", "blk_ss.lib", "blk_ss.spef", "manifest.txt"]
    assert (out / "blk.lef").read_bytes() == (CASE / "blk.lef").read_bytes()

    manifest = (out / "manifest.txt").read_text().splitlines()
    assert manifest[0].startswith("# Hand-off of blk, written by scripts/handoff_folder.py")
    assert "level blk" in manifest
    assert "run top-9" in manifest
    assert any(re.fullmatch(r"commit [0-9a-f]{40}", line) for line in manifest)
    assert any(line == "tree clean" or line.startswith("tree changed, ") for line in manifest)
    # Sizes and SHA-256 of the case files, taken with wc -c and sha256sum.
    lef = "7bcb93881fdd15238520223bf846c30110dc48ced1d0efe13f2a6c26dfb0fcc2"
    spef_hash = "0a2b117a557e22e8c2b9f6ca61af1bd26d4c4ebd3979cab344dcfc16c0d26841"
    assert f"blk.lef 78 {lef} {CASE / 'blk.lef'}" in manifest
    assert f"database {lef} {CASE / 'blk.lef'}" in manifest
    assert f"blk_ss.spef 37 {spef_hash} {spef}" in manifest
    assert f"blk_ff.spef 37 {spef_hash} {spef}" in manifest


def test_missing_and_empty_views_fail(tmp_path):
    out = tmp_path / "blk"
    out.mkdir()
    (out / "blk_tt.lib").write_text("left from an earlier hand-off\n")
    result = gather(out, "top-9", f"blk.lef={CASE / 'blk.lef'}", f"blk_ss.lib={CASE / 'blk_empty.lib'}",
                    f"blk_ff.lib={CASE / 'blk_ff.lib'}")
    assert result.returncode != 0
    assert "handoff: FAIL, blk: 2 of 3 views missing or empty" in result.stderr
    assert "blk_ss.lib" in result.stderr and "empty" in result.stderr
    assert "blk_ff.lib" in result.stderr and "missing" in result.stderr
    # No folder is left, not even the earlier one.
    assert not out.exists()


def test_hand_off_without_run_fails(tmp_path):
    result = gather(tmp_path / "blk", " ", f"blk.lef={CASE / 'blk.lef'}")
    assert result.returncode != 0
    assert "no run named" in result.stderr
