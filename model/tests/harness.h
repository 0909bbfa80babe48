// Model unit test harness
#pragma once
#include <cstdint>
#include <sstream>
#include <string>
#include <vector>

namespace modeltests {

using TestBody = void (*)();

struct TestCase {
    const char* name;
    const char* clause;
    TestBody body;
};

std::vector<TestCase>& registry();

struct Registration {
    Registration(const char* name, const char* clause, TestBody body) { registry().push_back({name, clause, body}); }
};

// Compare a model result with the value the specification gives
void check_eq(long long actual, long long expected, const std::string& what);
void check_true(bool condition, const std::string& what);
void check_contains(const std::string& text, const std::string& part, const std::string& what);

// Sizes and other preconditions, never planted
void require(bool condition, const std::string& what);

// Count checks done in bulk, reporting only the first few mismatches
void check_bulk(const std::string& what, long long mismatches, long long total, const std::string& first);

template <typename T>
std::string text(const T& value) {
    std::ostringstream stream;
    stream << value;
    return stream.str();
}

}  // namespace modeltests

#define MODEL_TEST(name, clause)                                                            \
    static void name();                                                                     \
    static ::modeltests::Registration registration_##name(#name, clause, name);             \
    static void name()
