import sys
from pathlib import Path

COLUMNS = ["island", "instance", "master", "role"]


def read_spares_used(path, program):
    """Rows of the metal stage's list of the spare cells that it took, or exit with the fault."""

    def fail(message):
        sys.exit(f"{program}: {path}: {message}")

    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"{program}: cannot read the list of used spares {path}: {error}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"header {lines[0].split(chr(9)) if lines else 'missing'}, expected {COLUMNS}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not all(field.strip() for field in fields):
            fail(f"line {number} is not four tab-separated fields: {line!r}")
        row = dict(zip(COLUMNS, (field.strip() for field in fields)))
        if not row["instance"].startswith(f"spare_{row['island']}_"):
            fail(f"line {number}: {row['instance']} is not a spare of island {row['island']}")
        rows.append(row)
    names = [row["instance"] for row in rows]
    if len(set(names)) != len(names):
        fail("a spare is listed twice")
    return rows
