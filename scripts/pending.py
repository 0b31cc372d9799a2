from pathlib import Path


class Pending:
    """Misses of the project's own checks, listed in signoff/pending under a key without a colon."""

    def __init__(self, path, prefix):
        self.prefix = prefix
        self.keys = set()
        self.failures = []
        if Path(path).exists():
            for line in Path(path).read_text().splitlines():
                fields = line.split()
                if fields and ":" not in fields[0]:
                    self.keys.add(fields[0])

    def fail(self, text, key=None):
        if key in self.keys:
            print(f"{self.prefix}: pending {key}: {text}")
        else:
            self.failures.append(text)

    def verdict(self, name):
        for text in self.failures:
            print(f"{self.prefix}: {text}")
        if self.failures:
            print(f"{name}: FAILED, {len(self.failures)} faults")
            return 1
        print(f"{name}: passed")
        return 0
