# Parallel jobs for the unit runners

import threading


class Slots:
    """Hands out at most `total` cores. Among the jobs that fit, the one added first goes first."""

    def __init__(self, total):
        self.total = total
        self.free = total
        self.waiting = {}
        self.condition = threading.Condition()

    def _turn(self, number):
        need = self.waiting[number]
        if need > self.free:
            return False
        return all(other > number or other_need > self.free
                   for other, other_need in self.waiting.items() if other != number)

    def take(self, number, count):
        with self.condition:
            self.waiting[number] = count
            while not self._turn(number):
                self.condition.wait()
            del self.waiting[number]
            self.free -= count
            self.condition.notify_all()

    def give(self, count):
        with self.condition:
            self.free += count
            self.condition.notify_all()


class Job:
    def __init__(self, number, function, arguments, after):
        self.number = number
        self.function = function
        self.arguments = arguments
        self.after = after
        self.lines = []
        self.value = None
        self.passed = 0
        self.failed = 0
        self.done = threading.Event()

    def print(self, line=""):
        self.lines.append(line)


class Jobs:
    """Runs each job on a thread once the jobs that it needs are done, and prints every job's lines
    in the order in which the jobs were added, so that the log does not depend on the core count.

    A job is called as function(job, slots, *values of the jobs that it needs, *arguments). It
    takes cores from `slots` around each process, prints through job.print, counts into
    job.passed and job.failed, and returns the value that the jobs after it receive."""

    def __init__(self, total):
        self.slots = Slots(max(1, total))
        self.jobs = []

    def add(self, function, *arguments, after=()):
        job = Job(len(self.jobs), function, arguments, tuple(after))
        self.jobs.append(job)
        return job

    def _run(self, job):
        try:
            for earlier in job.after:
                earlier.done.wait()
            values = [earlier.value for earlier in job.after]
            job.value = job.function(job, self.slots, *values, *job.arguments)
        except Exception as error:  # a job that crashes counts as a failure
            job.print("job %d: FAIL (%s: %s)" % (job.number, type(error).__name__, error))
            job.failed += 1
        finally:
            job.done.set()

    def run(self):
        threads = [threading.Thread(target=self._run, args=(job,), daemon=True) for job in self.jobs]
        for thread in threads:
            thread.start()
        passed = 0
        failed = 0
        for job in self.jobs:
            job.done.wait()
            for line in job.lines:
                print(line, flush=True)
            passed += job.passed
            failed += job.failed
        return passed, failed
