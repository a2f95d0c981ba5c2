import io
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MESSAGE_CODE = re.compile(r"\b[A-Z]{2,5}-[0-9]{3,4}\b")

try:
    import docutils.core
except ImportError:
    print("check_docs: the docutils module is missing, so nothing was parsed")
    sys.exit(1)


def messages(path):
    stream = io.StringIO()
    overrides = {
        "report_level": 2,
        "halt_level": 5,
        "warning_stream": stream,
        "input_encoding": "utf-8",
    }
    docutils.core.publish_doctree(path.read_text(encoding="utf-8"), source_path=str(path),
                                  settings_overrides=overrides)
    return [line for line in stream.getvalue().splitlines() if line.strip()]


# The installed tools are named only under tools/, so their names are read from the
# first column of the versions table in its README.
def tool_names():
    lines = (ROOT / "tools" / "README.rst").read_text(encoding="utf-8").splitlines()
    start = lines.index("Versions")
    borders = [number for number in range(start, len(lines)) if lines[number].startswith("=====")]
    rows = lines[borders[1] + 1:borders[2]]
    return [row.split()[0] for row in rows if row.strip()]


def tool_mentions(path, pattern):
    found = []
    for number, line in enumerate(path.read_text(encoding="utf-8").splitlines(), 1):
        for match in pattern.finditer(line):
            found.append(f"{path}:{number}: names {match.group(0)}, which only tools/ may hold")
        for match in MESSAGE_CODE.finditer(line):
            found.append(f"{path}:{number}: quotes the message code {match.group(0)}, which only tools/ may hold")
    return found


def main(names):
    if not names:
        print("check_docs: no files given")
        return 1
    try:
        tools = tool_names()
    except (OSError, ValueError, IndexError):
        tools = []
    if not tools:
        print("check_docs: the tools' names could not be read from the versions table of tools/README.rst")
        return 1
    pattern = re.compile(r"\b(" + "|".join(re.escape(tool) for tool in tools) + r")\b", re.IGNORECASE)
    failed = 0
    for name in names:
        path = Path(name)
        found = messages(path)
        if ROOT / "tools" not in path.resolve().parents:
            found += tool_mentions(path, pattern)
        if found:
            failed += 1
            for line in found:
                print(f"check_docs: {line}")
    print(f"check_docs: {len(names) - failed} of {len(names)} files parse without a warning and, outside tools/, name no tool and quote no message code")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
