import os
import sys


class Report:
    """The command line of a report script, and its result line on a failure of any kind."""

    def __init__(self, title, usage):
        self.title = title
        sys.excepthook = self.error
        if len(sys.argv) != 3:
            self.fail(f"usage: {usage}")
        self.run, self.path = sys.argv[1:]

        # Remove an earlier report first, so that a run that cannot finish leaves none behind.
        if os.path.exists(self.path):
            os.remove(self.path)

    def fail(self, reason):
        print(f"{self.title} FAIL {reason}")
        sys.exit(1)

    def error(self, kind, value, trace):
        sys.__excepthook__(kind, value, trace)
        self.fail(f"cannot run: {kind.__name__}: {value}")
