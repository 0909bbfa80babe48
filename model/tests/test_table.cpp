// Tree table file tests
#include <filesystem>
#include <fstream>
#include <random>

#include "harness.h"
#include "pdet/model.h"

using namespace modeltests;

namespace {

struct Fields {
    int f0, t0, f1, t1, f2, t2;
    int leaf[4];
    int cascade;
};

// 144-bit record as 18 bytes, byte 0 holding bits 7:0
std::array<uint8_t, 18> record(const Fields& f) {
    std::array<uint8_t, 18> bytes{};
    auto put = [&](int low, int width, long long value) {
        for (int i = 0; i < width; i++)
            if ((value >> i) & 1) bytes[(low + i) / 8] |= static_cast<uint8_t>(1 << ((low + i) % 8));
    };
    put(0, 13, f.f0);
    put(13, 8, f.t0);
    put(21, 13, f.f1);
    put(34, 8, f.t1);
    put(42, 13, f.f2);
    put(55, 8, f.t2);
    for (int i = 0; i < 4; i++) put(63 + 16 * i, 16, f.leaf[i] & 0xffff);
    put(127, 17, f.cascade & 0x1ffff);
    return bytes;
}

std::string hex_line(const std::array<uint8_t, 18>& bytes, bool upper) {
    static const char* lower_digits = "0123456789abcdef";
    static const char* upper_digits = "0123456789ABCDEF";
    const char* digits = upper ? upper_digits : lower_digits;
    std::string line;
    for (int i = 17; i >= 0; i--) {
        line += digits[bytes[i] >> 4];
        line += digits[bytes[i] & 15];
    }
    return line;
}

Fields random_fields(std::mt19937& random) {
    Fields f;
    f.f0 = random() % 8192;
    f.t0 = random() % 256;
    f.f1 = random() % 8192;
    f.t1 = random() % 256;
    f.f2 = random() % 8192;
    f.t2 = random() % 256;
    for (int& leaf : f.leaf) leaf = static_cast<int>(random() % 65536) - 32768;
    f.cascade = static_cast<int>(random() % 131072) - 65536;
    return f;
}

std::string folder() {
    std::filesystem::create_directories("table_files");
    return "table_files/";
}

void write_file(const std::string& path, const std::string& content) {
    std::ofstream file(path, std::ios::binary);
    file << content;
}

std::vector<std::string> good_lines(std::vector<Fields>* fields) {
    std::mt19937 random(23);
    std::vector<std::string> lines;
    for (int i = 0; i < pdet::kTrees; i++) {
        Fields f = random_fields(random);
        fields->push_back(f);
        lines.push_back(hex_line(record(f), i % 2 == 0));
    }
    return lines;
}

std::string join(const std::vector<std::string>& lines, bool final_newline) {
    std::string text_value;
    for (size_t i = 0; i < lines.size(); i++) {
        text_value += lines[i];
        if (i + 1 < lines.size() || final_newline) text_value += "\n";
    }
    return text_value;
}

// A number standing alone in a message, not part of a longer one
bool names_number(const std::string& message, long long number) {
    std::string digits = text(number);
    for (size_t at = message.find(digits); at != std::string::npos; at = message.find(digits, at + 1)) {
        bool before = at > 0 && std::isdigit(static_cast<unsigned char>(message[at - 1]));
        bool after = at + digits.size() < message.size() &&
                     std::isdigit(static_cast<unsigned char>(message[at + digits.size()]));
        if (!before && !after) return true;
    }
    return false;
}

bool same_tree(const pdet::Tree& a, const Fields& f) {
    return a.nodes[0].feature == f.f0 && a.nodes[0].threshold == f.t0 && a.nodes[1].feature == f.f1 &&
           a.nodes[1].threshold == f.t1 && a.nodes[2].feature == f.f2 && a.nodes[2].threshold == f.t2 &&
           a.leaves[0] == f.leaf[0] && a.leaves[1] == f.leaf[1] && a.leaves[2] == f.leaf[2] &&
           a.leaves[3] == f.leaf[3] && a.cascade == f.cascade;
}

}  // namespace

// Field positions, signed fields and record bytes
MODEL_TEST(table_fields, "Tree table and scoring") {
    std::vector<Fields> fields;
    std::vector<std::string> lines = good_lines(&fields);

    // Extremes of every field on the first lines
    fields[0] = {8191, 255, 0, 0, 8191, 1, {-32768, 32767, -1, 0}, -65536};
    fields[1] = {0, 0, 8191, 255, 0, 0, {0, 0, 0, 0}, 65535};
    fields[2] = {1, 2, 3, 4, 5, 6, {7, 8, 9, 10}, -1};
    for (int i = 0; i < 3; i++) lines[i] = hex_line(record(fields[i]), i != 1);

    // 1 | 2 << 13 | 3 << 21 | 4 << 34 | 5 << 42 | 6 << 55 | 7 << 63 | 8 << 79 | 9 << 95 | 10 << 111 | 0x1ffff << 127
    require(lines[2] == "FFFF80050004800400038300141000604001", "record of line 3 in the test is " + lines[2]);

    std::string path = folder() + "fields.tbl";
    write_file(path, join(lines, true));
    pdet::TreeTable table;
    std::string error;
    bool loaded = table.load(path, &error);
    require(loaded && table.trees.size() == 2048, "load of a good table (" + error + ")");
    if (!loaded || table.trees.size() != 2048) return;
    long long mismatches = 0, pack_mismatches = 0;
    for (int i = 0; i < 2048; i++) {
        mismatches += !same_tree(table.trees[i], fields[i]);
        pack_mismatches += pdet::TreeTable::pack(table.trees[i]) != record(fields[i]);
    }
    check_bulk("fields of 2048 records", mismatches, 2048, "");
    check_bulk("pack of 2048 records", pack_mismatches, 2048, "");
    check_eq(table.trees[0].cascade, -65536, "cascade 0x10000");
    check_eq(table.trees[0].leaves[0], -32768, "leaf 0x8000");
    check_eq(table.trees[1].cascade, 65535, "cascade 0x0ffff");
    check_eq(table.trees[2].cascade, -1, "cascade 0x1ffff");
    check_true(same_tree(pdet::TreeTable::unpack(record(fields[2])), fields[2]), "unpack of line 3");

    // save writes the same text, and a reload gives the same trees
    std::string saved = folder() + "saved.tbl";
    check_true(table.save(saved), "save");
    pdet::TreeTable again;
    check_true(again.load(saved, &error), "reload of the saved table (" + error + ")");
    long long reload_mismatches = 0;
    for (int i = 0; i < 2048 && again.trees.size() == 2048; i++) reload_mismatches += !same_tree(again.trees[i], fields[i]);
    check_bulk("reloaded records", again.trees.size() == 2048 ? reload_mismatches : 2048, 2048, "");
}

// Digits in either case and the optional last newline
MODEL_TEST(table_format_accepted, "Tree table and scoring") {
    std::vector<Fields> fields;
    std::vector<std::string> lines = good_lines(&fields);
    std::string error;
    pdet::TreeTable table;
    std::string path = folder() + "no_final_newline.tbl";
    write_file(path, join(lines, false));
    check_true(table.load(path, &error), "no newline after the last line (" + error + ")");
    check_true(table.trees.size() == 2048 && same_tree(table.trees[2047], fields[2047]), "last record without newline");

    // Mixed case within one line
    std::string mixed = lines[10];
    for (size_t i = 0; i < mixed.size(); i += 2) mixed[i] = static_cast<char>(std::tolower(mixed[i]));
    for (size_t i = 1; i < mixed.size(); i += 2) mixed[i] = static_cast<char>(std::toupper(mixed[i]));
    lines[10] = mixed;
    path = folder() + "mixed_case.tbl";
    write_file(path, join(lines, true));
    check_true(table.load(path, &error), "mixed case digits (" + error + ")");
    check_true(table.trees.size() == 2048 && same_tree(table.trees[10], fields[10]), "mixed case record");
}

// Malformed files fail with the file name and line, and leave the table alone
MODEL_TEST(table_format_malformed, "Reference model, Video and table files") {
    std::vector<Fields> fields;
    std::vector<std::string> lines = good_lines(&fields);
    struct Case {
        const char* name;
        std::string content;
        long long line, other_line;
    };
    std::vector<Case> cases;
    auto changed = [&](int index, const std::string& line) {
        std::vector<std::string> copy = lines;
        copy[index] = line;
        return join(copy, true);
    };
    std::string bad_digit = lines[4];
    bad_digit[17] = 'g';
    cases.push_back({"bad digit", changed(4, bad_digit), 5, 5});
    cases.push_back({"37 digits", changed(6, lines[6] + "0"), 7, 7});
    cases.push_back({"35 digits", changed(8, lines[8].substr(1)), 9, 9});
    cases.push_back({"carriage return", changed(2, lines[2] + "\r"), 3, 3});
    cases.push_back({"space", changed(11, " " + lines[11].substr(1)), 12, 12});
    cases.push_back({"0x prefix", changed(12, "0x" + lines[12].substr(2)), 13, 13});
    std::vector<std::string> with_empty = lines;
    with_empty.insert(with_empty.begin() + 99, "");
    with_empty.pop_back();
    cases.push_back({"empty line", join(with_empty, true), 100, 100});
    std::vector<std::string> short_table(lines.begin(), lines.end() - 1);
    cases.push_back({"2047 lines", join(short_table, true), 2047, 2048});
    std::vector<std::string> long_table = lines;
    long_table.push_back(lines[0]);
    cases.push_back({"2049 lines", join(long_table, true), 2049, 2049});
    cases.push_back({"empty line at the end", join(lines, true) + "\n", 2049, 2049});
    cases.push_back({"empty file", "", 1, 0});

    // A good table first, which every failed load must leave in place
    std::string good_path = folder() + "good.tbl";
    write_file(good_path, join(lines, true));
    for (size_t i = 0; i < cases.size(); i++) {
        pdet::TreeTable table;
        std::string error;
        require(table.load(good_path, &error), std::string(cases[i].name) + ", good table first (" + error + ")");
        std::string path = folder() + "bad_" + text(i) + ".tbl";
        write_file(path, cases[i].content);
        error.clear();
        bool loaded = table.load(path, &error);
        check_true(!loaded, std::string(cases[i].name) + " refused");
        check_contains(error, path, std::string(cases[i].name) + ", file name in the message");
        check_true(names_number(error, cases[i].line) || names_number(error, cases[i].other_line),
                   std::string(cases[i].name) + ", line " + text(cases[i].line) + " in \"" + error + "\"");
        long long unchanged = 0;
        for (int t = 0; t < 2048 && table.trees.size() == 2048; t++) unchanged += same_tree(table.trees[t], fields[t]);
        check_eq(unchanged, 2048, std::string(cases[i].name) + ", table left unchanged");
    }

    // A missing file
    pdet::TreeTable table;
    std::string error;
    std::string missing = folder() + "missing.tbl";
    std::filesystem::remove(missing);
    check_true(!table.load(missing, &error), "missing file refused");
    check_contains(error, missing, "missing file named");
}
