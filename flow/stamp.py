#!/usr/bin/env python3
import hashlib
import subprocess
import sys
from pathlib import Path


def parse(argv):
    if "--" not in argv or len(argv) < 3:
        sys.exit("usage: stamp.py STAMP LOG --inputs FILE... --outputs FILE... [--settings TEXT...] -- COMMAND...")
    split = argv.index("--")
    words, command = argv[:split], argv[split + 1:]
    stamp, log = Path(words[0]), Path(words[1])
    lists = {"--inputs": [], "--outputs": [], "--settings": []}
    current = None
    for word in words[2:]:
        if word in lists:
            current = lists[word]
        elif current is None:
            sys.exit(f"stamp.py: {word} is neither an option nor a value of one")
        else:
            current.append(word)
    return stamp, log, lists["--inputs"], lists["--outputs"], lists["--settings"], command


# SHA-256 over the inputs' bytes, the settings and the command. The stamp is written only after a run succeeds.
def digest(inputs, settings, command):
    total = hashlib.sha256()
    for name in sorted(set(inputs)):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        total.update(name.encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for text in settings + command:
        total.update(b"\1" + text.encode())
    return total.hexdigest()


def main():
    stamp, log, inputs, outputs, settings, command = parse(sys.argv[1:])
    wanted = digest(inputs, settings, command)
    current = stamp.read_text().strip() if stamp.is_file() else ""
    if current == wanted and all(Path(name).is_file() for name in outputs):
        print(f"{stamp.parent.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    log.parent.mkdir(parents=True, exist_ok=True)
    print(f"{stamp.parent.name}: running, log in {log}")
    with log.open("w") as sink:
        status = subprocess.run(command, stdout=sink, stderr=subprocess.STDOUT).returncode
    missing = [name for name in outputs if not Path(name).is_file()]
    if status != 0 or missing:
        tail = log.read_text(errors="replace").splitlines()[-30:]
        print("\n".join(tail))
        print(f"{stamp.parent.name}: failed (exit {status}" + (f", missing {' '.join(missing)}" if missing else "") + ")")
        return status or 1
    stamp.write_text(wanted + "\n")
    print(f"{stamp.parent.name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
