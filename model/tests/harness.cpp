// Model unit test runner
#include "harness.h"

#include <cstdio>
#include <cstring>
#include <exception>
#include <filesystem>

namespace modeltests {

namespace {

struct TestState {
    int checks = 0;
    int value_checks = 0;
    int failures = 0;
    std::vector<std::string> details;
};

TestState* current = nullptr;

// Build with -DMODEL_TESTS_PLANT to make the first expected value of every test wrong
#ifdef MODEL_TESTS_PLANT
constexpr bool kPlant = true;
#else
constexpr bool kPlant = false;
#endif

// Count one value check and say whether its expected value is the planted one
bool planted() {
    current->checks++;
    current->value_checks++;
    return kPlant && current->value_checks == 1;
}

void record(bool ok, const std::string& message) {
    if (ok) return;
    current->failures++;
    if (current->details.size() < 8) current->details.push_back(message);
}

}  // namespace

std::vector<TestCase>& registry() {
    static std::vector<TestCase> cases;
    return cases;
}

void check_eq(long long actual, long long expected, const std::string& what) {
    if (planted()) expected += 1;
    record(actual == expected, what + ": got " + text(actual) + ", expected " + text(expected));
}

void check_true(bool condition, const std::string& what) {
    bool expected = !planted();
    record(condition == expected, what + (expected ? " does not hold" : " holds (planted)"));
}

void check_contains(const std::string& text_value, const std::string& part, const std::string& what) {
    std::string wanted = planted() ? part + "#planted" : part;
    record(text_value.find(wanted) != std::string::npos,
           what + ": \"" + text_value + "\" does not contain \"" + wanted + "\"");
}

void require(bool condition, const std::string& what) {
    current->checks++;
    record(condition, what + " does not hold");
}

void check_bulk(const std::string& what, long long mismatches, long long total, const std::string& first) {
    long long expected = planted() ? 1 : 0;
    record(mismatches == expected && total > 0,
           what + ": " + text(mismatches) + " of " + text(total) + " differ" +
               (first.empty() ? std::string() : ", first " + first));
}

}  // namespace modeltests

int main(int argc, char** argv) {
    using namespace modeltests;
    const char* filter = nullptr;
    std::filesystem::path work = std::filesystem::temp_directory_path() / "pdet_model_tests";
    for (int i = 1; i < argc; i++) {
        if (!std::strcmp(argv[i], "--work") && i + 1 < argc)
            work = argv[++i];
        else
            filter = argv[i];
    }

    // Keep the files that tests write out of the caller's folder
    std::error_code status;
    std::filesystem::create_directories(work, status);
    std::filesystem::current_path(work, status);
    if (status) {
        std::printf("cannot enter work folder %s\n", work.string().c_str());
        std::printf("0 passed, 1 failed\n");
        return 1;
    }
    std::printf("model unit tests in %s\n", work.string().c_str());
    int passed = 0;
    int failed = 0;

    // Run every registered test in order
    for (const TestCase& test : registry()) {
        if (filter && !std::strstr(test.name, filter)) continue;
        TestState state;
        current = &state;
        std::string error;
        try {
            test.body();
        } catch (const std::exception& exception) {
            error = exception.what();
        } catch (...) {
            error = "unknown exception";
        }
        bool ok = error.empty() && state.value_checks > 0 && state.failures == 0;
        if (ok) {
            passed++;
            std::printf("pass  %-36s %6d checks\n", test.name, state.checks);
        } else {
            failed++;
            std::printf("FAIL  %-36s %6d checks, %d failed  [%s]\n", test.name, state.checks, state.failures,
                        test.clause);
            for (const std::string& detail : state.details) std::printf("    mismatch: %s\n", detail.c_str());
            if (state.failures > static_cast<int>(state.details.size()))
                std::printf("    and %d more\n", state.failures - static_cast<int>(state.details.size()));
            if (!error.empty()) std::printf("    exception: %s\n", error.c_str());
            if (state.checks == 0) std::printf("    no check ran\n");
        }
        std::fflush(stdout);
    }

    if (passed + failed == 0) std::printf("no test matched\n");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 && passed > 0 ? 0 : 1;
}
