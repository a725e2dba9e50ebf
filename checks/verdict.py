import sys
import traceback


class Verdict:
    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print(f'PASS  {text}')
        else:
            self.failed += 1
            print(f'FAIL  {text}')
        return condition

    def fail(self, text):
        return self.check(False, text)

    def note(self, text):
        print(f'NOTE  {text}')

    def finish(self):
        if self.passed + self.failed == 0:
            self.fail('nothing was judged')
        print(f'{self.name}: {self.passed} passed, {self.failed} failed')
        return 1 if self.failed else 0


def run(name, body):
    """Run a check so that an input it cannot read fails it, like any broken rule."""
    verdict = Verdict(name)
    try:
        body(verdict)
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        verdict.fail(f'cannot read an input: {type(error).__name__}: {error}')
    except Exception as error:
        traceback.print_exc(limit=2)
        verdict.fail(f'cannot complete the check: {type(error).__name__}: {error}')
    sys.exit(verdict.finish())
