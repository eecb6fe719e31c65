import pathlib
import re
import sys

IDLE_BRANCH = re.compile(r"(\n    else begin\n      rd_out <= )'x;(\n    end\n)")
RANDOM = "$bits(rd_out)'({" + ", ".join(["$urandom"] * 8) + "})"


def main(out, models):
    folder = pathlib.Path(out)
    folder.mkdir(parents=True, exist_ok=True)
    for model in models:
        text = pathlib.Path(model).read_text()
        copy, count = IDLE_BRANCH.subn(lambda match: match.group(1) + RANDOM + ";" + match.group(2), text)
        if count != 1:
            sys.exit(f"{model}: {count} idle branches found, expected 1")
        (folder / pathlib.Path(model).name).write_text(copy)
        print(folder / pathlib.Path(model).name)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
