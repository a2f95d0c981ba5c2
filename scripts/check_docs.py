import io
import sys
from pathlib import Path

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


def main(names):
    if not names:
        print("check_docs: no files given")
        return 1
    failed = 0
    for name in names:
        found = messages(Path(name))
        if found:
            failed += 1
            for line in found:
                print(f"check_docs: {line}")
    print(f"check_docs: {len(names) - failed} of {len(names)} files parse without a warning")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
