"""Integrity of the committed cases and the command line"""

import filecmp
import json
import os
import subprocess
import sys

import pytest

from conftest import CASES, ROOT, case_names, case_params

from sarria_model.case import load_case
from sarria_model.frame import run_frame

SIZE_TAGS = {"short", "medium", "long"}


@pytest.mark.parametrize("name", case_params())
def test_case_files(name):
    directory = os.path.join(CASES, name)
    with open(os.path.join(directory, "case.json")) as handle:
        meta = json.load(handle)
    for key in ("frame", "list", "styles", "glyphs", "description", "tags"):
        assert key in meta, key
    assert 0 <= meta["frame"] <= 0xFFFF
    assert len(SIZE_TAGS & set(meta["tags"])) == 1
    case = load_case(directory)
    assert len(case.style_words) == 256
    assert 1 <= len(case.words) <= 262143
    if case.glyph_words is not None:
        assert all(0 <= a < 1 << 18 for a in case.glyph_words)
    result = run_frame(case)
    assert result.valid == ("error" not in meta["tags"]), result.error
    print(f"{name}: {len(case.words)} words, {len(result.edges)} edges")
    if "short" in meta["tags"]:
        assert len(result.edges) <= 700


def test_case_names_are_unique_frames():
    frames = {}
    for name in case_names():
        with open(os.path.join(CASES, name, "case.json")) as handle:
            frames.setdefault(json.load(handle)["frame"], []).append(name)
    assert all(len(names) == 1 for names in frames.values()), frames


RATE_PREFIX = "rate_"


def generated_cases(script, out):
    """Run a case generator into a folder and compare its cases with the committed ones"""
    result = subprocess.run([sys.executable, script, "--out", str(out)],
                            cwd=ROOT, capture_output=True, text=True)
    assert result.returncode == 0, result.stdout + result.stderr
    print(result.stdout)
    for name in os.listdir(out):
        generated = out / name
        committed = os.path.join(CASES, name)
        files = sorted(os.listdir(generated))
        assert sorted(os.listdir(committed)) == files, name
        match, mismatch, errors = filecmp.cmpfiles(generated, committed, files, shallow=False)
        assert not mismatch and not errors, f"{name}: {mismatch + errors} differ"
    return sorted(os.listdir(out))


def test_committed_cases_are_current(tmp_path):
    names = generated_cases("scripts/gen_cases.py", tmp_path)
    rate = [name for name in case_names() if name.startswith(RATE_PREFIX)]
    assert sorted(names + rate) == case_names()


@pytest.mark.long
def test_committed_rate_cases_are_current(tmp_path):
    names = generated_cases("scripts/gen_rate_cases.py", tmp_path)
    assert names == [name for name in case_names() if name.startswith(RATE_PREFIX)]


def test_command_line(tmp_path):
    env = dict(os.environ, PYTHONPATH=os.path.join(ROOT, "model"))
    case = os.path.join(CASES, "dashes")
    edges_path = tmp_path / "dashes.edges"
    subprocess.run([sys.executable, "-m", "sarria_model", "run", case, "--out", str(edges_path),
                    "--chords", str(tmp_path / "dashes.chords")], check=True, env=env)
    lines = edges_path.read_text().split()
    count = int(lines[-2])
    assert lines[-3:] == ["END", str(count), "1"] and len(lines) == count + 3
    assert all(len(line) == 20 for line in lines[:-3])

    vectors = tmp_path / "vectors"
    subprocess.run([sys.executable, "-m", "sarria_model", "vectors", case, "--out", str(vectors)],
                   check=True, env=env)
    pieces = (vectors / "pieces.hex").read_text().split("\n")[:-1]
    chords = (vectors / "chords.hex").read_text().split("\n")[:-1]
    lanebuf = (vectors / "lanebuf.hex").read_text().split("\n")[:-1]
    dash = (vectors / "dash.hex").read_text().split("\n")[:-1]
    assert all(len(line) == 35 for line in pieces)
    assert all(len(line) == 42 for line in chords)
    assert all(len(line) == 33 and line[16] == " " for line in lanebuf)
    markers = [line for line in lanebuf if int(line[17:], 16) >> 16 & 1]
    assert len(markers) == len(dash) == sum(1 for line in pieces if int(line, 16) >> 137 == 0)
    assert len(lanebuf) - len(markers) == count
    assert len((vectors / "styles.hex").read_text().split()) == 256
